library (pair_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("pair") {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    bus("d") {
      direction : input;
    pin("d[1]") {
      direction : input;
      capacitance : 0.5;
    }
    pin("d[0]") {
      direction : input;
      capacitance : 0.5;
    }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("160");
        }
      }
    }
    pin("VDD") {
      direction : inout;
    }
    pin("VSS") {
      direction : inout;
    }
  }
}
