{
  "top": "erx",
  "files": [
    "rtl/erx_pkg.sv",
    "rtl/erx.sv",
    "rtl/erx_axil_slave.sv",
    "rtl/erx_clock_gate.sv",
    "rtl/erx_clock_mux.sv",
    "rtl/erx_clock_reset.sv",
    "rtl/erx_cmd_event.sv",
    "rtl/erx_command_port.sv",
    "rtl/erx_eager_diverter.sv",
    "rtl/erx_event_queue.sv",
    "rtl/erx_flow_checker.sv",
    "rtl/erx_header_parser.sv",
    "rtl/erx_host_gearbox.sv",
    "rtl/erx_host_port.sv",
    "rtl/erx_link_rx.sv",
    "rtl/erx_open_lines.sv",
    "rtl/erx_payload_aligner.sv",
    "rtl/erx_place.sv",
    "rtl/erx_receive.sv",
    "rtl/erx_regfile_64x64.sv",
    "rtl/erx_registers.sv",
    "rtl/erx_reset_sync.sv",
    "rtl/erx_sram_256x128.sv",
    "rtl/erx_sram_256x64.sv",
    "rtl/erx_sram_64x256.sv",
    "rtl/erx_steer.sv",
    "rtl/erx_token_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "cmd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erx_tb",
    "files": [
      "tb/erx_tb_pkg.sv",
      "tb/erx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=random",
      "+test=commands",
      "+test=events_full",
      "+test=core_reset",
      "+test=host_reset",
      "+test=cmd_reset",
      "+test=align",
      "+test=straddle",
      "+test=ring_full",
      "+test=restart,command_stream,burst_no_eop,burst_open_line,axil_reset,straddle_rate,reset_phases,shape_rate,late_credit_short,fence_queue,reserve_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/erx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/erx_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
