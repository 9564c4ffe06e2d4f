{
  "top": "xtr",
  "files": [
    "rtl/xtr_pkg.sv",
    "rtl/xtr.sv",
    "rtl/xtr_bank_ram.sv",
    "rtl/xtr_chan.sv",
    "rtl/xtr_chan_bfm.sv",
    "rtl/xtr_chan_control.sv",
    "rtl/xtr_chan_decode.sv",
    "rtl/xtr_chan_drive.sv",
    "rtl/xtr_chan_execute.sv",
    "rtl/xtr_chan_fetch.sv",
    "rtl/xtr_chan_loads.sv",
    "rtl/xtr_chan_memory.sv",
    "rtl/xtr_chan_record.sv",
    "rtl/xtr_chan_regfile.sv",
    "rtl/xtr_chan_sample.sv",
    "rtl/xtr_chan_window.sv",
    "rtl/xtr_clock_gate.sv",
    "rtl/xtr_host.sv",
    "rtl/xtr_host_config.sv",
    "rtl/xtr_host_drain.sv",
    "rtl/xtr_host_egress.sv",
    "rtl/xtr_host_gray_step.sv",
    "rtl/xtr_host_ingress.sv",
    "rtl/xtr_host_link.sv",
    "rtl/xtr_host_read.sv",
    "rtl/xtr_host_write.sv",
    "rtl/xtr_perf.sv",
    "rtl/xtr_regs.sv",
    "rtl/xtr_regs_bridge.sv",
    "rtl/xtr_regs_file.sv",
    "rtl/xtr_regs_port.sv",
    "rtl/xtr_reset.sv",
    "rtl/xtr_reset_copy.sv",
    "rtl/xtr_reset_sync.sv",
    "rtl/xtr_step_stall.sv",
    "rtl/xtr_sync2.sv",
    "rtl/xtr_ucode_ram.sv",
    "rtl/xtr_xbar.sv",
    "rtl/xtr_xbar_match.sv",
    "rtl/xtr_xbar_port.sv",
    "rtl/xtr_xbar_queue.sv",
    "rtl/xtr_xbar_return.sv"
  ],
  "inc": [],
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/models/fakeram7_256x32.sv"
    }
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "host_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtr_tb",
    "files": [
      "tb/xtr_tb_pkg.sv",
      "tb/xtr_tb_regs.sv",
      "tb/xtr_tb_ingress.sv",
      "tb/xtr_tb_egress.sv",
      "tb/xtr_tb_emu.sv",
      "tb/xtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=mixed",
      "+test=case +case=basic,short_txn",
      "+test=case +case=bfm_modes,loops_branches",
      "+test=case +case=loads_order,flags",
      "+test=case +case=records,drops,full_ring",
      "+test=ring_writes",
      "+test=egress_rate",
      "+test=egress_mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtr_ref.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "flow/sdc/xtr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
