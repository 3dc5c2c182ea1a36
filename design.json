{
  "top": "monsoon_noc",
  "files": [
    "rtl/cells/monsoon_clock_buffer.v",
    "rtl/cells/monsoon_clock_gate.v",
    "rtl/cells/monsoon_clock_mux.v",
    "rtl/cells/monsoon_ram_256x32.v",
    "rtl/cells/monsoon_ram_256x64.v",
    "rtl/cells/monsoon_regfile_128x64.v",
    "rtl/cells/monsoon_sync.v",
    "rtl/port/monsoon_port.v",
    "rtl/port/monsoon_port_clocks.v",
    "rtl/port/monsoon_port_egress.v",
    "rtl/port/monsoon_port_gearbox.v",
    "rtl/port/monsoon_port_ingress.v",
    "rtl/port/monsoon_port_onehot_mux.v",
    "rtl/port/monsoon_port_ring.v",
    "rtl/port/monsoon_port_round_robin.v",
    "rtl/port/monsoon_port_route.v",
    "rtl/port/monsoon_port_rx_link.v",
    "rtl/port/monsoon_port_tag_table.v",
    "rtl/port/monsoon_port_tx_link.v",
    "rtl/port/monsoon_port_word_queue.v",
    "rtl/top/monsoon_noc.v",
    "rtl/top/monsoon_noc_alloc.v",
    "rtl/top/monsoon_noc_arbiter.v",
    "rtl/top/monsoon_noc_axi.v",
    "rtl/top/monsoon_noc_clocks.v",
    "rtl/top/monsoon_noc_grant.v",
    "rtl/top/monsoon_noc_handover.v",
    "rtl/top/monsoon_noc_mailbox.v",
    "rtl/top/monsoon_noc_queue.v",
    "rtl/top/monsoon_noc_ring.v",
    "rtl/top/monsoon_noc_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_bank_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "monsoon_tb",
    "files": [
      "model/monsoon_model_pkg.sv",
      "tb/monsoon_bank_pkg.sv",
      "tb/monsoon_axi_host.sv",
      "tb/monsoon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_shuffle.txt",
      "tests/cases/workload_random.txt",
      "tests/cases/latency_pairs.txt",
      "tests/cases/credit_overflows.txt",
      "tests/cases/reset_bank_held_read.txt",
      "tests/cases/reset_bank_cut_completion.txt",
      "tests/cases/align_offsets.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=streams",
      "+test=reads +answer_cycles=1",
      "+test=short",
      "+test=crossing",
      "+test=starvation",
      "+test=credit",
      "+test=reset_bank",
      "+test=reset_core",
      "+test=align",
      "+test=mailbox"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/monsoon_model_pkg.sv",
  "macros": [
    {
      "name": "monsoon_port"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "macros/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/monsoon_noc.func.sdc",
      "constraints/monsoon_noc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "port_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
