{
  "top": "mhv_tile",
  "files": [
    "rtl/tile/mhv_tile_sched_pkg.sv",
    "rtl/tile/mhv_tile_rom.sv",
    "rtl/tile/mhv_tile_load_map.sv",
    "rtl/common/mhv_clock_gate.sv",
    "rtl/tile/mhv_fma_csa32.sv",
    "rtl/tile/mhv_fma_csa42.sv",
    "rtl/tile/mhv_fma_unpack.sv",
    "rtl/tile/mhv_fma_booth.sv",
    "rtl/tile/mhv_fma_tree.sv",
    "rtl/tile/mhv_fma_align.sv",
    "rtl/tile/mhv_fma_merge.sv",
    "rtl/tile/mhv_fma_add.sv",
    "rtl/tile/mhv_fma_lza.sv",
    "rtl/tile/mhv_fma_round.sv",
    "rtl/tile/mhv_seed.sv",
    "rtl/tile/mhv_fma.sv",
    "rtl/tile/mhv_tile_load.sv",
    "rtl/tile/mhv_tile_read_group.sv",
    "rtl/tile/mhv_tile_scratch.sv",
    "rtl/tile/mhv_tile_seq.sv",
    "rtl/tile/mhv_tile_check.sv",
    "rtl/tile/mhv_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mhv_tile_tb",
    "files": ["tb/mhv_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_vectors.hex", "tests/cases/tile_directed.txt"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=vectors", "+test=directed", "+test=interval", "+test=r1", "+test=gaps", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["flow/tile/mhv_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
