R09: whole sign-off runs on the rebuilt layouts
===============================================

``signoff run`` ran whole on the layouts of R08, the partition first (with
``--record``, which wrote ``runs/signoff.csv``), then the top. Both used the
RTL of commit 443024f and the bench of commit 491f317.

Partition
---------

Verdict SIGNOFF FAIL, 23 checks passed: lock, design, bench, coverage, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained and exceptions. Four failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.038944 ns (at least 0), scan_in[3] to
         u_gearbox.g_link[1].u_tx.loaded_bank$_SDFF_PP0_/SI; 1 of 26032 endpoints miss
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_bank_o, clk_half_o
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=latency: fails from seed1: BENCH FAIL bank 24: reserved header bits set
         in 8d1f61858d1f6185 (clk_bank cycle 2)
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught

.. list-table:: Figures from the partition's run
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack, worst of modes and corners
     - -38.9 ps, +3.0 ps
   * - static IR drop
     - 0.343% (2.40 mV), limit 0.75%
   * - power on the workload
     - 29.8 mW
   * - utilization
     - 65.0%
   * - clock skew, port skew, clock slew
     - 255.1 ps, 101.9 ps, 31.9 ps
   * - logic cells, placed cells
     - 40,618, 59,225

Top
---

Verdict SIGNOFF FAIL, 23 checks passed, among them DRC (258 rules on 404 of
the die's 2,016 windows), LVS, equivalence, rtl, crossings, clocks, routing,
grid, IR drop (0.457%, 3.20 mV, limit 2.25%), bench, coverage and mutants.
Failed: gatesim, structure, slack, electrical, levels (the partition's own
run had judged an earlier stream of its GDS) and goals
(``bench_port_words_per_cycle`` 0.8445 against 0.99). Setup slack was
+25.6 ps, hold -292.0 ps, and the workload drew 19.8 mW in the top's own
cells. The same gate-level failure as the partition's, and in addition:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
         fail unread_input: 14 unread inputs, axi_araddr[0], axi_araddr[1], axi_arprot[0] ...
   FAIL  electrical   0 of 13 items passed
         fail slew/func/SS: 18 pins over; worst u_port0/scan_out[0] 0.7653 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -0.29195 ns (at least 0), u_clocks.half_divider$_DFF_P_/QN to
         u_clocks.top_div_rst_n$_DFF_P_/SI; 2177 of 9318 endpoints miss

Diagnosis and fixes
-------------------

Gate-level runs start from random register values. Every run failed at
clk_bank cycle 2, while ``rst_n`` was still low, for two reasons. The bench
judged the link pins before the reset had acted, and it now waits for the
first admit after the start-up reset (commit 7b1fb41). And the top's divider
release register could power up clear, so no clk_bank register saw a clock
edge before ``rst_n`` rose; the align pulse that the host gives in reset now
runs the dividers for 8 cycles with the logic held (commit 206889a). Random
starts of the latency, short and workload runs pass for seeds 1 to 8 on the
RTL. The gate-level check itself was not run again, because the layouts of
R08 predate the RTL change.

The AXI4-Lite responses held at OKAY and the ignored protection, strobe and
low address inputs are now listed under ``[[allow]]`` with the interface's
reason. The scan-out slew, the one scan input's setup, the two unbuffered
clock outputs and the hold at the bank inputs stand open in
``signoff/pending``.
