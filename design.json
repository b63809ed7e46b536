{
  "top": "mfw_top",
  "files": [
    "rtl/mfw_pkg.sv",
    "rtl/mfw_addr_map.sv",
    "rtl/mfw_arbiter.sv",
    "rtl/mfw_bank_lane.sv",
    "rtl/mfw_clk_rst.sv",
    "rtl/mfw_clock_gate.sv",
    "rtl/mfw_clock_mux.sv",
    "rtl/mfw_fab_ingress.sv",
    "rtl/mfw_in_queue.sv",
    "rtl/mfw_psn_queue.sv",
    "rtl/mfw_regfile.sv",
    "rtl/mfw_rsp_merge.sv",
    "rtl/mfw_secded_correct.sv",
    "rtl/mfw_secded_decoder.sv",
    "rtl/mfw_secded_encoder.sv",
    "rtl/mfw_secded_syndrome.sv",
    "rtl/mfw_seg_lookup.sv",
    "rtl/mfw_slice.sv",
    "rtl/mfw_sram_128x64.sv",
    "rtl/mfw_sram_256x32.sv",
    "rtl/mfw_tbl_ctl.sv",
    "rtl/mfw_tbl_port.sv",
    "rtl/mfw_top.sv",
    "rtl/mfw_verdict.sv",
    "rtl/mfw_vlog.sv",
    "rtl/mfw_xbar.sv",
    "rtl/mfw_xbar_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mfw_tb",
    "files": [
      "tb/mfw_tb_pkg.sv",
      "tb/mfw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=tables",
      "+test=ecc",
      "+test=multibucket",
      "+test=credits",
      "+test=resets",
      "+test=addrmap",
      "+test=log",
      "+test=basic",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfw_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "mfw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfw_top/config.mk",
    "sdc": [
      "constraints/mfw_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
