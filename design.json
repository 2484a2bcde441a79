{
  "top": "bukhara_tre",
  "files": [
    "rtl/argmax.v",
    "rtl/bukhara_tre.v",
    "rtl/clock_gate.v",
    "rtl/config_fetch.v",
    "rtl/cordic_vectoring.v",
    "rtl/correlation_queue.v",
    "rtl/correlator.v",
    "rtl/derotator.v",
    "rtl/estimate_store.v",
    "rtl/farrow_interpolator.v",
    "rtl/hypothesis_grid.v",
    "rtl/hypothesis_lane.v",
    "rtl/output_stage.v",
    "rtl/pass_sequencer.v",
    "rtl/phase_accumulator.v",
    "rtl/posterior_ram.v",
    "rtl/posterior_writer.v",
    "rtl/register_file.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/sample_ram.v",
    "rtl/sample_window.v",
    "rtl/sample_writer.v",
    "rtl/sincos_table.v",
    "rtl/skid_buffer.v",
    "rtl/soft_symbol_mapper.v",
    "rtl/soft_symbol_table.v",
    "rtl/status_push.v",
    "rtl/synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bukhara_tre_tb",
    "files": [
      "tb/bukhara_tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+case=interleave +seed=2 +idle=10 +sym_duty=90 +sym_run=8",
      "+case=set_rules +seed=3 +idle=10 +sym_duty=80",
      "+case=edges +seed=4 +idle=5",
      "+case=whole_symbol_offset +seed=5 +idle=5",
      "+case=early_last_set +seed=6 +idle=10",
      "+test=stalls +case=interleave +seed=7 +sym_duty=50 +est_duty=60 +idle=20",
      "+test=stalls +case=edges +seed=8 +sym_duty=50 +sym_run=64 +est_duty=50 +idle=20",
      "+test=est_stall +case=interleave +seed=9 +est_stall=3000",
      "+test=resets +case=edges +smp_count=3 +llr_count=3 +sym_count=3 +est_count=2 +ring_case=early_last_set +seed=10",
      "+test=core_reset_midburst +case=workload +seed=11 +smp_count=1024 +llr_count=1024 +sym_count=1024 +est_count=1",
      "+test=ring +case=early_last_set +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bukhara_tre.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bukhara_tre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
