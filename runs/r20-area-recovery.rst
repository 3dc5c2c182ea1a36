R20: area recovery of the partition
===================================

R19 counted the routed partition of release 1.1 at 59.0% utilization by the
project's own check, 270 um2 over the 57.0% that the specification's 54%
within 3 points allows. This run tried the classes of that count one at a
time, judged each at synthesis, placement or the clock tree, and took to
routing only those that paid. Every build here is the whole partition laid
out again on the release 1.0 outline and pins (commit ceb2781), with the
scratch folders of this run; the release build is R21.

Areas are in um2 and count cells and taps as the own check does. The own
check's denominator is 13,771.8 um2, so a point is 137.7 um2.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 18 34 24

   * - Attempt, from the count
     - Judged at
     - Figure
     - Taken
   * - Clock gates inferred by synthesis on registers with an enable
       (hold multiplexers, 534 um2)
     - synthesis, then the clock tree
     - 155 gates for 1,075 bits at a least set of 8, 285 gates for 1,383
       bits at 4; synthesis area 6,934.9 to 6,834.0. At the clock tree the
       partition was only 39 um2 smaller: the tree grew from 803 buffers
       (188 um2) to 1,083 (261 um2) and the gates took 75 um2. Synthesis
       left 1,680 bits ungated for late or untimed enables, among them the
       gearbox's entries.
     - no
   * - Synthesis for area alone
     - synthesis
     - 6,933.9 against 6,934.9
     - no
   * - Tag table with every other stage held inverted (inverters behind
       register outputs, 350 um2)
     - synthesis, placement
     - Inverters behind register outputs 9,046 to 6,542, synthesis area
       6,839.6, placement 7,521.7 against 7,623.6 at release 1.0
     - yes, commit ce5da5b
   * - Clock tree clusters of up to 48 sinks (tree, 188 um2)
     - clock tree, routing
     - On the gated netlist of the first attempt the tree fell from 1,083
       buffers (261 um2) to 749 (184 um2). With the tag table, routed:
       907 buffers, 167.0 um2, and 57.9% after routing; sign-off of that
       partition passed every check but the record of the old figures,
       setup +33.5 ps and hold +13.2 ps.
     - yes, commit 1e660f7
   * - A larger fanout limit at placement, for the scan enable's tree
       (66 um2)
     - placement
     - No change: repair still drove at most 32 loads a net, 7,520.9
     - no
   * - Scan enable leaves of BUFx2 over 32 nearby loads each, kept from
       repair
     - placement
     - 7,498.2, 23.5 less, but leaf nets reached 362 ps of slew against the
       320 ps limit once the flops had moved, and they cannot be repaired
       while kept. Without the keep, repair built its own tree again
       (7,519.1).
     - no
   * - Clock gates in the gearbox's RTL on the links' 64-bit entries, the
       receive low half and the transmit next beat (2,837 of the hold
       multiplexers)
     - synthesis, routing
     - 48 gates; synthesis area 6,576.2. Routed at 56.3%, setup +37.0 ps
       alone at SS, but -5.8 ps in the die (below)
     - yes, commit e5953ec
   * - Setup repair in the die on the routed wires
     - routing
     - Die setup at SS +31.1 ps, alone +37.0 ps, the area unchanged to
       0.1 um2
     - yes, commit 4093c9e

The gearbox's gates are the main saving. The synthesizer would not gate
those entries itself because their enables arrive late in its estimate,
with the divided clocks' offset and the gate's earlier clock pin counted.
After routing the gates' enables meet setup with margin, and sign-off's
gating check passes.

Setup in the die
----------------

With the gearbox gated, the partition alone met setup at SS with +37.0 ps,
but its own model of the die read -5.8 ps on the crossings from
``u_gearbox.g_link[*].u_rx.beat_data`` into ``u_ingress.pending_words``.
The path carries three hold cells (166 ps) that the partition-alone repair
put at ``beat_data``, where the divided clock arrives early, while in the
die the same register is clocked through the loop, about 430 ps late. The
die repairs of the routing stage had passed it on placement wires (+35.0
ps). The ECO now repairs setup in the die on the extracted wires, aiming at
35 ps because flat timing reads a few picoseconds off the model.

.. code-block:: text

   slack eco, in the die before slow: setup -6.6 ps
   slack eco, in the die after slow: setup 36.6 ps
   slack final, alone slow: setup 37.0 ps, hold 35.9 ps
   slack final, alone fast: setup 182.9 ps, hold 11.9 ps
   slack final, in the die slow: setup 31.1 ps, hold 43.5 ps

Result
------

.. list-table:: Partition after routing
   :header-rows: 1

   * - Build
     - Cell area
     - Own check
     - Setup alone, SS (flow)
   * - release 1.1 (R18)
     - 8,120.5
     - 59.0%
     - +46.9 ps
   * - tag table and tree clusters
     - 7,978.3
     - 57.9%
     - +22.2 ps
   * - and the gearbox's gates, setup in the die
     - 7,754.2
     - 56.3%
     - +37.0 ps
   * - and 30 ps of extra hold margin at the bank inputs
     - 7,762.5
     - 56.4%
     - +37.0 ps

Flat timing on the third build, with the top patched as in release 1.1 and
reading the new partition's views, met setup at SS with +33.4 ps but missed
hold at FF by 1.5 ps at six partitions' bank-link inputs
(``u_port7/u_gearbox.g_link[3].u_rx.beat_data[26]``), 27 ps worse than the
partition alone. The ECO pads these inputs in a pass of their own, and its
extra margin went from 20 to 30 ps (commit 2a506bb). Flat timing then read
hold +5.4 ps at FF and +40.8 ps at SS, and setup +32.7 ps at SS and +298.8
ps at FF.

The two links' gated entries were then written once, as a two-word queue
module (commit 72db249), which synthesizes to the same area and cell count.
With the registers under new names the last build routed to 7,765.5 um2
(56.4%), with setup +37.6 ps alone and +37.0 ps in the die at SS and hold
+44.0 and +12.9 ps at SS and FF, and its partition sign-off passed every
check but the record of release 1.1's figures: setup +40.1 ps, hold +12.6
ps. Flat timing read setup +38.8 and +304.2 ps and hold +40.8 and +6.4 ps
at SS and FF.

Not tried
---------

* The inverters that stay behind register outputs (6,542 at synthesis),
  1,478 of them in the tag table, where the read select takes half the
  stages in one polarity and half in the other.
* The hold cells of the crossings between ``clk_core`` and the divided
  clocks, which both views of the partition need (R11).
* A new structure for the tag table that writes each word into its stage
  instead of shifting, which would change the route unit's fill logic.
