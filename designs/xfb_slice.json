{
  "top": "xfb_slice",
  "files": [
    "rtl/common/xfb_pkg.sv",
    "rtl/common/xfb_clock_gate.sv",
    "rtl/common/xfb_reset_sync.sv",
    "rtl/common/xfb_sync.sv",
    "rtl/slice/xfb_slice.sv",
    "rtl/slice/xfb_slice_expander.sv",
    "rtl/slice/xfb_slice_select.sv",
    "rtl/slice/xfb_sram_index.sv",
    "rtl/slice/xfb_sram_primitive.sv",
    "rtl/slice/xfb_sram_vertex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xfb_tb",
    "files": [
      "rtl/packer/xfb_packer.sv",
      "rtl/packer/xfb_packer_append.sv",
      "rtl/packer/xfb_packer_beats.sv",
      "rtl/packer/xfb_packer_config.sv",
      "rtl/packer/xfb_packer_crossbar.sv",
      "rtl/packer/xfb_packer_egress.sv",
      "rtl/packer/xfb_packer_queue.sv",
      "rtl/top/xfb_apb_regs.sv",
      "rtl/top/xfb_cdc.sv",
      "rtl/top/xfb_commands.sv",
      "rtl/top/xfb_ingress.sv",
      "rtl/top/xfb_ingress_queue.sv",
      "rtl/top/xfb_partition_control.sv",
      "rtl/top/xfb_query_counters.sv",
      "rtl/top/xfb_select.sv",
      "rtl/top/xfb_sequencer.sv",
      "rtl/top/xfb_slice_port.sv",
      "rtl/top/xfb_top.sv",
      "tb/xfb_model_pkg.sv",
      "tb/xfb_tb_frontend.sv",
      "tb/xfb_tb_axi.sv",
      "tb/xfb_tb_apb.sv",
      "tb/xfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=latency +seed=3",
      "+test=conflicts +seed=4",
      "+test=multibuf +seed=5",
      "+test=axi +seed=6",
      "+test=overflow +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=crossings +seed=9",
      "+test=apb +seed=10",
      "+test=random +seed=11"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/xfb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xfb_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ktri",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
