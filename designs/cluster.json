{
  "top": "cluster",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/bank_read_mux.sv",
    "rtl/march_bist.sv",
    "rtl/local_store.sv",
    "rtl/tile_input_queue.sv",
    "rtl/receive_fifo.sv",
    "rtl/store_write_port.sv",
    "rtl/channel_unit.sv",
    "rtl/onehot_mux.sv",
    "rtl/vector_regfile.sv",
    "rtl/vector_lane.sv",
    "rtl/vector_unit.sv",
    "rtl/decoder.sv",
    "rtl/fetch_buffer.sv",
    "rtl/fetch_issue.sv",
    "rtl/int_regfile.sv",
    "rtl/int_alu.sv",
    "rtl/int_pipe.sv",
    "rtl/tile.sv",
    "rtl/event_counter.sv",
    "rtl/tile_counters.sv",
    "rtl/tile_reset.sv",
    "rtl/control_regs.sv",
    "rtl/axi_regs.sv",
    "rtl/bist_sequencer.sv",
    "rtl/switch_input_fifo.sv",
    "rtl/switch_output.sv",
    "rtl/switch.sv",
    "rtl/mesh_port.sv",
    "rtl/cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.13333,
      "target_ns": 2.13333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/axi_master.sv",
      "tb/mesh_neighbour.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault +bist_fault=u_tile5.u_local_store.bank[2]",
      "+test=rst",
      "+test=cfg_rst",
      "+test=tile_reset",
      "+test=channels",
      "+test=stores",
      "+test=mesh",
      "+test=isa"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tringa_model.py",
  "macros": [
    "fakeram_256x64",
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cell Broadband Engine Architecture and its first implementation"
    ]
  }
}
