{
  "top": "correlator",
  "files": [
    "rtl/correlator_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/capture_bank.sv",
    "rtl/replica_store.sv",
    "rtl/corner_turn_memory.sv",
    "rtl/bin_memory.sv",
    "rtl/result_fifo.sv",
    "rtl/capture_write.sv",
    "rtl/capture_read.sv",
    "rtl/lag_slice.sv",
    "rtl/fft_datapath.sv",
    "rtl/magnitude.sv",
    "rtl/search_maximum.sv",
    "rtl/peak_list.sv",
    "rtl/bin_accumulator.sv",
    "rtl/detector_record.sv",
    "rtl/capture.sv",
    "rtl/lag_array.sv",
    "rtl/corner_turn.sv",
    "rtl/doppler_fft.sv",
    "rtl/detector.sv",
    "rtl/tracker.sv",
    "rtl/scheduler.sv",
    "rtl/result_stream.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "correlator_tb",
    "files": [
      "rtl/macros/ICGx1_ASAP7_75t_L.sv",
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeram7_256x32.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/correlator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload16",
      "+case=power",
      "+case=credit +seed=1",
      "+case=credit +seed=2",
      "+case=drift",
      "+case=replica_load",
      "+case=skip",
      "+case=tracker_burst",
      "+case=collision",
      "+case=commit",
      "+case=saturate",
      "+test=ring_reset,core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
