{
  "top": "olbia_spe",
  "files": [
    "rtl/spe_acc_bank.sv",
    "rtl/spe_accumulate.sv",
    "rtl/spe_act_buffer.sv",
    "rtl/spe_act_port.sv",
    "rtl/spe_bank_arbiter.sv",
    "rtl/spe_cdc_pulse.sv",
    "rtl/spe_cdc_start.sv",
    "rtl/spe_cdc_value.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_control.sv",
    "rtl/spe_crossbar.sv",
    "rtl/spe_dma_port.sv",
    "rtl/spe_drain.sv",
    "rtl/spe_error_status.sv",
    "rtl/spe_fetch.sv",
    "rtl/spe_lane.sv",
    "rtl/spe_out_port.sv",
    "rtl/spe_param_buffer.sv",
    "rtl/spe_register_file.sv",
    "rtl/spe_requant.sv",
    "rtl/spe_reset_sync.sv",
    "rtl/spe_ring_node.sv",
    "rtl/spe_sequencer.sv",
    "rtl/spe_sram_256x32.sv",
    "rtl/spe_sram_256x64.sv",
    "rtl/spe_sync2.sv",
    "rtl/spe_weight_buffer.sv",
    "rtl/olbia_spe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "olbia_spe_tb",
    "files": [
      "tb/olbia_spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=slices",
      "+test=window",
      "+test=east",
      "+test=errors",
      "+test=order",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=requant",
      "+test=random +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olbia_spe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/olbia_spe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}