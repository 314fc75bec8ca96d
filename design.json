{
  "top": "vdsp_cluster",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/agu.sv",
    "rtl/ahb_port.sv",
    "rtl/axis_in.sv",
    "rtl/axis_out.sv",
    "rtl/bank_sched.sv",
    "rtl/bank_xbar.sv",
    "rtl/bfy_unit.sv",
    "rtl/block_detector.sv",
    "rtl/bundle_port.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/cmul_lane.sv",
    "rtl/csr_block.sv",
    "rtl/ls_slot.sv",
    "rtl/perm_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_bank.sv",
    "rtl/slot_pipe.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_cell.sv",
    "rtl/twiddle_unit.sv",
    "rtl/vdsp_cluster.sv",
    "rtl/vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vdsp_tb",
    "files": [
      "tb/vdsp_tb_pkg.sv",
      "tb/vdsp_flight.sv",
      "tb/vdsp_expected_beat.sv",
      "tb/vdsp_bus_item.sv",
      "tb/vdsp_model.sv",
      "tb/vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fft_cases",
      "+test=fft_gaps",
      "+test=programs,port_meet",
      "+test=hazards",
      "+test=hazards +seed=2",
      "+test=streams,idle_streams",
      "+test=streams +seed=3",
      "+test=resets",
      "+test=resets +seed=4",
      "+test=registers,reset_tables",
      "+test=ready,bank_stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vdsp_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
