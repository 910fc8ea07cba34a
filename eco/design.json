{
  "top": "rebab_foe",
  "files": ["build/eco/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fab_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rebab_foe_tb",
    "files": ["build/eco/tb/tb_laser_controller.sv", "build/eco/tb/tb_return_sink.sv", "build/eco/tb/rebab_foe_tb.sv"],
    "inc": [],
    "data": ["eco/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=eco/cases",
      "+test=core_reset +cases=eco/cases",
      "+test=fab_reset +cases=eco/cases",
      "+test=short_resets +cases=eco/cases",
      "+test=backpressure +cases=eco/cases",
      "+test=config +cases=eco/cases",
      "+test=packets +cases=eco/cases",
      "+test=fullscale +cases=eco/cases",
      "+test=tone_sweep +cases=eco/cases",
      "+test=weights +cases=eco/cases",
      "+test=stalls +seed=1 +cases=eco/cases",
      "+test=single_fit,fit_sizes,single_fit_drops,identity +cases=eco/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/foe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rebab_foe.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Accurate Digital Frequency Offset Estimator for Coherent PolMux QAM Transmission Systems"]}
}
