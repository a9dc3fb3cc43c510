{
 "top": "sce",
 "files": ["rtl/sce_sync.sv", "rtl/sce_reset_sync.sv", "rtl/sce_clock_gate.sv",
           "rtl/sce_sram_256x128.sv", "rtl/sce_sram_256x64.sv", "rtl/sce_sram_256x32.sv",
           "rtl/sce_ingest.sv", "rtl/sce_lane.sv", "rtl/sce_builder.sv", "rtl/sce_packer.sv",
           "rtl/sce_mbist.sv", "rtl/sce_tap.sv", "rtl/sce.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
 "bench": {"top": "sce_tb", "files": ["tb/sce_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 40,
           "plusargs": ["+test=workload", "+test=long_strings", "+test=build_worst", "+test=edge_cases",
                        "+test=columns", "+test=backpressure +seed=1", "+test=reset_rst +seed=2", "+test=mbist",
                        "+test=tap_reset", "+test=tap_idle", "+test=resets_together +seed=3",
                        "+test=backpressure +seed=4"]},
 "spec": "doc/specification.rst",
 "model": "model/sce_model.py",
 "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
 "platform": "asap7",
 "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
 "goal": {"figure": null, "claimed": null},
 "lineage": {"kind": "own", "documents": []}
}
