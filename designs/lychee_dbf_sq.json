{
  "top": "lychee_dbf_sq",
  "files": [
    "build/square/source/rtl/common/clock_gate.sv",
    "build/square/source/rtl/common/metal_tie.sv",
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
    "build/square/source/rtl/dish/dish_write_engine.sv",
    "build/square/source/rtl/top/ahb_slave.sv",
    "build/square/source/rtl/top/cfg_bridge.sv",
    "build/square/source/rtl/top/egress.sv",
    "build/square/source/rtl/top/hub.sv",
    "build/square/source/rtl/top/lms_engine.sv",
    "build/square/source/rtl/top/lychee_dbf_sq.sv",
    "build/square/source/rtl/top/packer.sv",
    "build/square/source/rtl/top/pilot_store.sv",
    "build/square/source/rtl/top/top_control.sv",
    "build/square/source/rtl/top/top_ingress.sv",
    "build/square/source/rtl/top/top_reset.sv"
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
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lychee_dbf_tb",
    "files": [
      "build/square/source/tb/ahb_master.sv",
      "build/square/source/tb/axis_source.sv",
      "build/square/source/tb/difi_checker.sv",
      "build/square/source/tb/lychee_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/square/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dish_rate",
      "+test=read_window",
      "+test=packets",
      "+test=writes",
      "+test=swap",
      "+test=bringup",
      "+test=seconds",
      "+test=resets_dsp +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets_pkt +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets_bus +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_all +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/square/source/model/lychee_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dbf_dish_sq"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lychee_dbf_sq/config.mk",
    "sdc": [
      "constraints/lychee_dbf.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
