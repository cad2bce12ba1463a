{
  "top": "tambourin",
  "files": [
    "rtl/basis_registers.sv",
    "rtl/beam_input.sv",
    "rtl/cable_interface.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/config_receiver.sv",
    "rtl/core_domain.sv",
    "rtl/demodulator.sv",
    "rtl/dispatcher.sv",
    "rtl/engine_array.sv",
    "rtl/ensemble_memory.sv",
    "rtl/ensemble_tracker.sv",
    "rtl/filter_engine.sv",
    "rtl/firing_sequencer.sv",
    "rtl/input_fifo.sv",
    "rtl/oscillator.sv",
    "rtl/output_fifo.sv",
    "rtl/packer.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/pipelined_square.sv",
    "rtl/realign_requester.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_strap.sv",
    "rtl/sample_domain.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tambourin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "sclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tambourin_tb",
    "files": [
      "tb/tambourin_ref_pkg.sv",
      "tb/tambourin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=reset_each",
      "+test=reset_all",
      "+test=reset_transfer",
      "+test=restart",
      "+test=config_change",
      "+test=stall",
      "+test=sample_stop",
      "+test=link_stop",
      "+test=registers",
      "+test=corner_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tambourin_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/tambourin.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ensemble_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
