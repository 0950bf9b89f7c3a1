{
  "top": "sre_top",
  "files": ["rtl/common/*.sv", "rtl/slice/sre_locator_match.sv", "rtl/slice/sre_parser.sv", "build/rev2_1_sources/rtl/slice/sre_result_format.sv", "build/rev2_1_sources/rtl/slice/sre_ring_node.sv", "build/rev2_1_sources/rtl/slice/sre_sid_table.sv", "build/rev2_1_sources/rtl/slice/sre_slice.sv", "rtl/slice/sre_table_access.sv", "rtl/slice/sre_trie.sv", "rtl/slice/sre_trie_level.sv", "rtl/slice/sre_vrf_table.sv", "rtl/top/sre_counters.sv", "rtl/top/sre_mbist_ctrl.sv", "rtl/top/sre_result_stage.sv", "rtl/top/sre_ring_master.sv", "build/rev2_1_sources/rtl/top/sre_tap.sv", "rtl/top/sre_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10},
    {"port": "jtag_tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sre_top_tb",
    "files": ["model/sre_model_pkg.sv", "tb/sre_tb_pkg.sv", "tb/sre_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=mixed", "+test=mixed +seed=2", "+test=lookup", "+test=ring", "+test=reset_core", "+test=reset_ring", "+test=reset_all", "+test=mbist", "+test=mbist_idle +sram_stuck_path=u_trie_level +sram_stuck_addr=77 +sram_stuck_bit=5 +sram_stuck_value=1", "+test=mbist_idle +sram_stuck_path=u_ +sram_stuck_addr=41 +sram_stuck_bit=27 +sram_stuck_value=0", "+test=tap"],
    "defines": {"SRE_METAL_REVISION": 2}
  },
  "spec": "doc/interface.rst",
  "model": "model/sre_model_pkg.sv",
  "macros": ["sre_slice", "fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sre_top_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
