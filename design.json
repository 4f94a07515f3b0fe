{
  "top": "sas_former",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sas_former_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/tap_driver.sv",
      "tb/echo_source.sv",
      "tb/image_sink.sv",
      "tb/sas_former_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=saturation",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=switched",
      "+test=isolation",
      "+test=footprints",
      "+test=two_frames",
      "+test=framing",
      "+test=mbist",
      "+test=tap +stuck_cell=gen_bank[1].u_bank.u_sram.u_macro:300:37:0",
      "+test=registers +drop_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sas_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ping_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
