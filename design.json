{
  "top": "flexe_slice",
  "files": [
    "rtl/apb_bridge.v",
    "rtl/bank_memory.v",
    "rtl/bit_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/connection_table.v",
    "rtl/deskew_bank.v",
    "rtl/event_counter.v",
    "rtl/flexe_slice.v",
    "rtl/group_aligner.v",
    "rtl/ingress_lane.v",
    "rtl/memory_bist.v",
    "rtl/overhead_crc16.v",
    "rtl/overhead_monitor.v",
    "rtl/read_sequencer.v",
    "rtl/register_file.v",
    "rtl/reset_synchronizer.v",
    "rtl/slot_crossbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flexe_slice_tb",
    "files": [
      "tb/flexe_slice_model.sv",
      "tb/flexe_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=overhead",
      "+test=deskew",
      "+test=guard",
      "+test=lane_error",
      "+test=swap",
      "+test=conflict",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mbist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/flexe_slice_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flexe_slice_func.sdc"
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
