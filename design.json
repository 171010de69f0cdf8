{
  "top": "lychee_dbf",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/metal_tie.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/dish/dbf_dish.sv",
    "rtl/dish/difi_parser.sv",
    "rtl/dish/dish_config.sv",
    "rtl/dish/dish_counter_snapshot.sv",
    "rtl/dish/dish_fir.sv",
    "rtl/dish/dish_index_receiver.sv",
    "rtl/dish/dish_ingress.sv",
    "rtl/dish/dish_phase_table.sv",
    "rtl/dish/dish_read_port.sv",
    "rtl/dish/dish_reader.sv",
    "rtl/dish/dish_rx_fifo.sv",
    "rtl/dish/dish_staging_fifo.sv",
    "rtl/dish/dish_weighting.sv",
    "rtl/dish/dish_write_engine.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/cfg_bridge.sv",
    "rtl/top/egress.sv",
    "rtl/top/hub.sv",
    "rtl/top/lms_engine.sv",
    "rtl/top/lychee_dbf.sv",
    "rtl/top/packer.sv",
    "rtl/top/pilot_store.sv",
    "rtl/top/top_control.sv",
    "rtl/top/top_ingress.sv",
    "rtl/top/top_reset.sv"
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
      "tb/ahb_master.sv",
      "tb/axis_source.sv",
      "tb/difi_checker.sv",
      "tb/lychee_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/lychee_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dbf_dish"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lychee_dbf/config.mk",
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
