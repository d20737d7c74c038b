{
  "top": "sic_chip",
  "files": [
    "build/r21/rtl/sic_chip.sv",
    "build/r21/rtl/sic_core.sv",
    "build/r21/rtl/tap_engine.sv",
    "build/r21/rtl/error_gain.sv",
    "build/r21/rtl/pass_sequencer.sv",
    "build/r21/rtl/rx_port.sv",
    "build/r21/rtl/ref_port.sv",
    "build/r21/rtl/out_port.sv",
    "build/r21/rtl/cdc_fifo.sv",
    "build/r21/rtl/spi_regs.sv",
    "build/r21/rtl/sram_1024x64.sv",
    "build/r21/rtl/clock_gate.sv",
    "build/r21/rtl/sync_cell.sv",
    "build/r21/rtl/clock_mux.sv",
    "build/r21/rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "sclk",
      "period_ns": 39.0625,
      "target_ns": 39.0625
    },
    {
      "port": "spi_sck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sic_chip_tb",
    "files": [
      "build/r21/tb/sic_chip_tb.sv"
    ],
    "inc": [
      "build/r21/tb"
    ],
    "data": [
      "tests/cases/release_2_1"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/release_2_1",
      "+test=rst_first_spi +verilator+rand+reset+2 +verilator+seed+2 +cases=tests/cases/release_2_1",
      "+test=vectors +case=late_frames,missing_doubled +cases=tests/cases/release_2_1",
      "+test=vectors +case=freeze_regs,aborts +cases=tests/cases/release_2_1",
      "+test=saturation +cases=tests/cases/release_2_1",
      "+test=resets +cases=tests/cases/release_2_1",
      "+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +cases=tests/cases/release_2_1",
      "+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +cases=tests/cases/release_2_1",
      "+test=spi_timing +seed=3 +cases=tests/cases/release_2_1",
      "+test=test_mode +seed=4 +cases=tests/cases/release_2_1",
      "+test=vectors +case=range_registers,range_legacy_firmware,range_rails,drop_burst +cases=tests/cases/release_2_1",
      "+test=range_race +seed=14 +cases=tests/cases/release_2_1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sic_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tap_updates_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
