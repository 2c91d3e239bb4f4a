module mhv_tile_scratch #(
  parameter int N_FMA = 2
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [3*N_FMA-1:0][5:0]       read_addr,
  input  logic [3*N_FMA-1:0]            read_enable,
  output logic [3*N_FMA-1:0][31:0]      read_data,
  input  logic [N_FMA-1:0]              fma_write_enable,
  input  logic [N_FMA-1:0][5:0]         fma_write_addr,
  input  logic [N_FMA-1:0][31:0]        fma_write_data,
  input  logic                          load_write_lo,
  input  logic                          load_write_hi,
  input  logic [4:0]                    load_pair,
  input  logic [31:0]                   load_data_lo,
  input  logic [31:0]                   load_data_hi
);

  localparam int WORDS = 64;
  localparam int READS = 3 * N_FMA;
  localparam int GROUPS = WORDS / 8;

  logic [31:0][WORDS-1:0]       slice;
  logic [READS-1:0][WORDS-1:0]  read_select;

  // words with their write ports
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [N_FMA-1:0] fma_hit;
    logic             load_hit;
    logic [31:0]      load_word;
    logic             enable;
    logic [31:0]      next;
    logic             gated_clk;
    logic [31:0]      word_q;

    if (w % 2 == 0) begin : g_lo
      assign load_hit = load_write_lo & (load_pair == 5'(w / 2));
      assign load_word = load_data_lo;
    end else begin : g_hi
      assign load_hit = load_write_hi & (load_pair == 5'(w / 2));
      assign load_word = load_data_hi;
    end

    for (genvar k = 0; k < N_FMA; k++) begin : g_port
      assign fma_hit[k] = fma_write_enable[k] & (fma_write_addr[k] == 6'(w));
    end

    assign enable = load_hit | (|fma_hit);

    always_comb begin
      next = {32{load_hit}} & load_word;
      for (int k = 0; k < N_FMA; k++) begin
        next = next | ({32{fma_hit[k]}} & fma_write_data[k]);
      end
    end

    mhv_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= next;
    end

    for (genvar b = 0; b < 32; b++) begin : g_bit
      assign slice[b][w] = word_q[b];
    end
  end

  // one-hot read ports
  for (genvar p = 0; p < READS; p++) begin : g_read
    for (genvar w = 0; w < WORDS; w++) begin : g_decode
      assign read_select[p][w] = read_enable[p] & (read_addr[p] == 6'(w));
    end

    // Each group of eight neighbouring words is reduced in its own cell cluster, so only
    // the eight group outputs of a bit cross its slice to the port.
    for (genvar b = 0; b < 32; b++) begin : g_bit
      logic [GROUPS-1:0] group_data;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        mhv_tile_read_group u_group (
          .select(read_select[p][8*g +: 8]),
          .bits(slice[b][8*g +: 8]),
          .data(group_data[g])
        );
      end

      assign read_data[p][b] = |group_data;
    end
  end

endmodule
