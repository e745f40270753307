{
  "top": "gather_cache",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_tag.sv",
    "build/eco/src/rtl/sram_data.sv",
    "build/eco/src/rtl/bank_credits.sv",
    "build/eco/src/rtl/bank_fill.sv",
    "build/eco/src/rtl/bank_lookup_fifo.sv",
    "build/eco/src/rtl/bank_lookup.sv",
    "build/eco/src/rtl/bank_miss_table.sv",
    "build/eco/src/rtl/bank_orphan_scan.sv",
    "build/eco/src/rtl/bank_pin_counts.sv",
    "build/eco/src/rtl/bank_pointer_queue.sv",
    "build/eco/src/rtl/bank_record_path.sv",
    "build/eco/src/rtl/bank_tag_sweep.sv",
    "build/eco/src/rtl/cache_bank.sv",
    "build/eco/src/rtl/element_dispatch.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/response_crossbar.sv",
    "build/eco/src/rtl/miss_arbiter.sv",
    "build/eco/src/rtl/fill_distributor.sv",
    "build/eco/src/rtl/event_counters.sv",
    "build/eco/src/rtl/register_block.sv",
    "build/eco/src/rtl/sensor_interface.sv",
    "build/eco/src/rtl/gather_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "s_axi_aclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "sensor_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gather_cache_tb",
    "files": ["build/eco/src/tb/gather_cache_tb_pkg.sv", "build/eco/src/tb/gather_cache_tb.sv"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=uniform +seed=2",
      "+test=latency +seed=3",
      "+test=misses +seed=4",
      "+test=parity +seed=5",
      "+test=registers +seed=6",
      "+test=hazards +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9 +sensor_offset_ns=13.9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=10 +second_seed=12",
      "+test=misses +seed=11",
      "+test=throttle +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["cache_bank", "thermal_sensor", "fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/gather_cache_func.sdc"]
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
