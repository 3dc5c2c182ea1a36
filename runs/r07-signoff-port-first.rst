R07: first whole sign-off of the partition
==========================================

``signoff run signoff/monsoon_port.toml`` ran on the first routed partition
(RTL of commit dd09ed6). Part of the layout was rebuilt while it ran, so the
later checks may mix two layouts. Verdict: SIGNOFF FAIL.

Passed: lock, design, size, equiv, rtl, structure, crossings, placement,
macros, grid, drc, lvs, corners, parasitics, sdc, constrained, exceptions.

.. code-block:: text

   slack setup/func/SS -0.16178 ns (at least 0), scan_en to
       u_gearbox.g_link[6].u_tx.data_bank[10]$_DFFE_PP_/SE; 844 of 40153 endpoints miss
   slack output_setup/shift/SS -4.605 ns (at least 0), clk_core to clk_bank_o
   clocks port_skew/func/SS/clk_core 0.27235 ns (at most 0.05),
       u_clocks.half_divider$_DFF_P_/CLK at 0.007334, mean 0.2797
   clocks slew/func/TT 92.717 ps (at most 60), u_ingress.desc_whole[7][0]$_DFF_P_/CLK
   clocks tree/func clk_core: drives 2 registers with no tree between
   electrical port_buffers 33 ports meet logic with no buffer or pad between
   routing rules/Metal_Spacing/M4 32: VDD and _00723_ at 63.674 70.896 um ...

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells, placed cells
     - 41,086, 58,797
   * - utilization
     - 64.2%
   * - setup slack func SS, TT, FF
     - -161.8, -5.0, +85.1 ps
   * - hold slack func SS, TT, FF
     - +19.2, +11.4, +4.2 ps
   * - clock skew, clock slew at TT
     - 314.8 ps, 92.7 ps

bench, coverage, mutants, gatesim, power and ir did not run, because the
bench then failed to build at the partition level; record had no row yet.

Fixes: ``scan_en`` case analysis in mode ``func``; a shift-mode budget for
the bypassed divided clocks; the divider registers listed as offset
registers, since they are clocked from the pin so the divided clocks trail
``clk_core`` only by the loop; a tree buffer on the two divider registers;
each memory on a copy of its leaf buffer for the clock slew; buffers on bare
inputs; the route stage's memory abstracts given to sign-off.
