{
  "top": "andover_chip",
  "files": [
    "rtl/andover_chip.sv",
    "rtl/andover_core.sv",
    "rtl/block_align.sv",
    "rtl/block_serializer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/context_table.sv",
    "rtl/csi2_crc16.sv",
    "rtl/csi2_header_ecc.sv",
    "rtl/csi2_tx.sv",
    "rtl/descrambler.sv",
    "rtl/fifo_write.sv",
    "rtl/gray_pointer_sync.sv",
    "rtl/header_ecc_gen.sv",
    "rtl/line_fifo.sv",
    "rtl/line_sched.sv",
    "rtl/link_capture.sv",
    "rtl/link_reg_port.sv",
    "rtl/link_rx.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/packet_parser.sv",
    "rtl/read_channel.sv",
    "rtl/reg_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_72_64.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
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
    "top": "andover_tb",
    "files": [
      "tb/andover_tb.sv",
      "tb/link_driver.sv",
      "tb/output_monitor.sv",
      "tb/spi_master.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=remap",
      "+test=link_errors",
      "+test=overflow",
      "+test=contexts",
      "+test=resets",
      "+test=spi",
      "+test=mbist",
      "+test=stopped_resets",
      "+test=valid_falls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/andover_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
