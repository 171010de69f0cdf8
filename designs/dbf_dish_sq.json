{
  "top": "dbf_dish_sq",
  "files": [
    "build/square/source/rtl/common/clock_gate.sv",
    "build/square/source/rtl/common/reset_sync.sv",
    "build/square/source/rtl/common/sram_1p_256x32.sv",
    "build/square/source/rtl/common/sram_1p_256x64.sv",
    "build/square/source/rtl/common/sram_2p_256x32.sv",
    "build/square/source/rtl/common/sync_2ff.sv",
    "build/square/source/rtl/dish/dbf_dish_sq.sv",
    "build/square/source/rtl/dish/difi_parser.sv",
    "build/square/source/rtl/dish/dish_config.sv",
    "build/square/source/rtl/dish/dish_counter_snapshot.sv",
    "build/square/source/rtl/dish/dish_fir.sv",
    "build/square/source/rtl/dish/dish_index_receiver.sv",
    "build/square/source/rtl/dish/dish_ingress.sv",
    "build/square/source/rtl/dish/dish_phase_table.sv",
    "build/square/source/rtl/dish/dish_read_port.sv",
    "build/square/source/rtl/dish/dish_reader.sv",
    "build/square/source/rtl/dish/dish_rx_fifo.sv",
    "build/square/source/rtl/dish/dish_staging_fifo.sv",
    "build/square/source/rtl/dish/dish_weighting.sv",
    "build/square/source/rtl/dish/dish_write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_pkt",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_dish_tb",
    "files": [
      "build/square/source/tb/dish/dish_beat_source.sv",
      "build/square/source/tb/dish/dbf_dish_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/square/source/tests/dish_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=2",
      "+test=registers +seed=3",
      "+test=packets +seed=4",
      "+test=presence +seed=5",
      "+test=datapath +seed=6",
      "+test=time_step +seed=9",
      "+test=packets +test_mode +seed=8",
      "+test=resets_dsp +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets_pkt +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_alone +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/square/source/model/lychee_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_dish_sq/config.mk",
    "sdc": [
      "constraints/dbf_dish_sq.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
