Timing
======

Monsoon-NoC runs on three synchronous clocks, all derived from ``clk_core``
at 1.0 GHz, and on ``clk_scan`` in scan shift. This document derives every
port budget, margin and latency target in the constraints. The constraints
are in ``constraints/``, one file for each level and mode, and are read by
synthesis, by the layout flow and by sign-off alike. Times are in ps and
loads in fF, as ASAP7 gives them. Sign-off is at the slow corner (SS,
0.63 V, 100 C) for setup and at both SS and FF for hold.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Defined on
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - both
     - port ``clk_core``
     - 1000
     - 30
     - 10
   * - ``clk_half``
     - top
     - output of the top divider's clock buffer
     - 2000
     - 60
     - 10
   * - ``clk_half_p<p>``, ``clk_bank_p<p>``
     - top
     - pins ``u_port<p>/clk_half_o`` and ``clk_bank_o``
     - 2000, 4000
     - 60, 120
     - 10
   * - ``clk_half``, ``clk_bank``
     - partition
     - ports ``clk_half_i`` and ``clk_bank_i``
     - 2000, 4000
     - 60, 120
     - 10
   * - ``clk_scan``
     - both, shift only
     - port ``clk_scan`` (top), ports ``clk_core``, ``clk_half_i`` and
       ``clk_bank_i`` (partition)
     - 10000
     - 120
     - 10

Every divided clock is a generated clock of ``clk_core``, so the timer
relates all of them to each other and to ``clk_core``. No clock group, false
path or multicycle path is set among the three functional clocks. A path
between two of them gets the closest pair of edges, which is one
``clk_core`` cycle for every path that starts or ends on ``clk_core``. The
uncertainty of the capturing clock applies.

The uncertainties are the specification's: 3% of the period for setup and
10 ps for hold. They cover jitter and the difference between the layout
tool's and sign-off's timing. Skew is not in them, because clocks are
propagated from clock tree synthesis on.

Derates of 5% early and late apply to every cell and net. The memories
(``fakeregfile_128x64``, ``fakeram_256x64``, ``fakeram7_256x32``) have only
a typical view, so their cells take 10%, and every figure on a path through
them is an estimate.

Divided clocks at the partition boundary
----------------------------------------

Each partition drives its divided clocks out on ``clk_half_o`` and
``clk_bank_o``, and the top returns them on ``clk_half_i`` and
``clk_bank_i``, which root the partition's divided-clock trees. The top's
constraints create ``clk_half_p<p>`` and ``clk_bank_p<p>`` on the ``_o``
pins, so that the ring and bank-link pins of each partition are timed
against that partition's own clocks.

Inside the partition, ``clk_half_o`` and ``clk_bank_o`` are timed as data
launched by ``clk_core``. This does two things. It bounds the divider path,
and it gives the partition's timing view an arc from ``clk_core`` to each
``_o`` pin, through which the top's generated clocks take their latency. A
generated clock on the partition's divider buffer would give the view no
such arc, and the top would then see its partitions' divided clocks with no
latency at all.

The divider output must leave the partition between 490 ps before and
470 ps after the mean ``clk_core`` arrival at the partition's registers:

* latest: 1000 - 30 (uncertainty) - 500 (output delay) = 470 ps;
* earliest: -500 (minimum output delay) + 10 (hold uncertainty) = -490 ps.

The divider path (clock-to-output, clock buffer, bypass mux and the port's
buffer) takes about 330 ps at the slow corner by the synthesis estimate, so
the bound holds even where the divider register is clocked with the other
registers, and synthesis does not spend area on a path whose cells it must
keep. The insertion delay targets below ask for more, and they are measured
separately.

The two divider registers are clocked from the ``clk_core`` pin through one
buffer, ahead of the tree, so that the divided clocks trail ``clk_core`` by
the offset alone. They are therefore far from the mean ``clk_core``
arrival, and the sign-off configuration lists them as registers clocked
apart (``u_clocks.half_divider*`` and ``u_clocks.bank_divider*``), so that
the port skew check leaves them out. The divider path (the register, its
clock driver and clock buffer, the bypass mux and the buffer at the ``_o``
pin) is built in super-low Vt cells, which takes the loop from 255 to
275 ps down to 157 to 165 ps at SS.

The top's own divider is clocked the same way, through a buffer from the
net that reaches the nearest partition's ``clk_core`` pin, so that the
seventeen divider outputs leave together (66 ps apart at SS in flat
timing). The top's divided tree is then delayed by delay buffers to
119 ps behind its ``clk_core`` registers.

When the partition stands alone, its divided clocks start at their ``_i``
ports with no latency from the loop, because the timer finds no path from
``clk_core`` to those ports inside the partition. Sign-off measures clock
latency itself and refuses a source latency that would replace it, so the
partition's constraints add none. The partition's layout flow models the
loop for its own repair, and the flat timing across the hierarchy, which
reads both netlists, sees the divider, the ``_o`` pin, the short net at the
top and the divided tree in one path.

The two views disagree by the loop. With the divided leaves 119 ps behind
the ``clk_core`` leaves in the die, the partition alone sees them the loop
less 119 ps early, about 45 ps at SS. Each view therefore needs hold delay
in its own direction: the die on paths from ``clk_core`` into a divided
clock, the partition alone on paths the other way. The flow repairs hold
in the die one corner a session with the loop as a source latency, and
leaves the ports' hold to the partition's own view, because the loop's
early and late values would otherwise count apart at a port's reference
register and at the register behind the port.

In the die a bank input's budget has the same problem on a longer path. Its
reference register and the register behind the port are both clocked
through the top's tree, a divider and the loop, about 650 ps at SS against
230 ps in the partition alone, and the timer takes the early derate for the
one and the late derate for the other. The partition's ECO stage therefore
repairs the bank inputs with 20 ps more hold margin than the rest, which
the flat timing confirms at both corners.

Setup in the die is repaired with the loop modelled after the clock tree
and after global routing, on estimated wires, and once more in the ECO
stage on the wires extracted from the routed layout. The hold cells that
the partition alone needs on paths from a divided clock into ``clk_core``
stay on those paths in the die, where the divided clock arrives late
through the loop, so a path that met on estimated wires can miss on the
routed ones. The ECO's repair aims at 35 ps of setup, where the earlier
repairs aim at 10 ps, because flat timing across the die reads a few
picoseconds off the partition's own model of the loop. It takes the
loop's latency from the slow corner, as the other sessions in the die do.

Insertion delay
---------------

The targets are 595 ps from the top's ``clk_core`` pin to the ``clk_core``
leaves and 714 ps to the divided-clock leaves. Before clock tree synthesis
the constraints give the clocks these values as ideal latency, so synthesis
and placement already see the offset between them.

Divided-clock leaves are thus 119 ps later than ``clk_core`` leaves. This
has two consequences:

* A path from ``clk_core`` to a divided clock is captured 119 ps late on
  the same edge, so for hold it must take at least 119 ps plus the hold time
  and 10 ps of uncertainty. At the fast corner a register-to-register path
  is about 30 ps, so every such path needs roughly 100 ps of hold delay.
  These paths are the gearbox's core-to-bank side, the ring stops' inputs
  from the route unit, and the partition's scan chains where they pass from
  a ``clk_core`` register to a divided-clock register.
* A path from a divided clock to ``clk_core`` launches 119 ps late and loses
  that much setup: it has 1000 - 119 - 30 = 851 ps less the setup time.

The partition's divided tree has to fit into the 119 ps together with the
divider path. The divider register must therefore be clocked near the root
of the partition's ``clk_core`` tree, and the divided tree must be short.

Crossbar
--------

A packet word leaves the source port's output register in core cycle
``n+3``, is registered once at the top, and reaches the destination's input
register in cycle ``n+5``. Each of the two core cycles crosses one
partition boundary. Of each cycle, 350 ps belong to the partition and
650 ps to the top.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Partition
     - Top
   * - source output register to top register
     - clock-to-output and wire to the pin, 1000 - 30 - 650 = 320
     - channel wire, crossbar multiplexer and setup, 650
   * - top register to destination input register
     - wire from the pin and setup, 1000 - 30 - 650 = 320
     - clock-to-output and channel wire, 650

The farthest partitions (ports 0, 3, 4 and 7) reach the centre of the
crossbar over about 200 um of channel, which buffered wire crosses in
about 100 ps at the slow corner, so the top's 650 ps also holds the
multiplexer and the allocator's select. The allocator's request and grant
pins (``xbar_req_*``, ``xbar_gnt_*``) take the same split.

The top times these paths through the partition's timing view, so the
top's constraints carry no budget for them.

Ring
----

Each ring hop is one ``clk_half`` cycle from the ``ring_out`` register of
one stop to the register behind ``ring_in`` of the next. Of the 2000 - 60 =
1940 ps, the budget is split as follows:

.. list-table::
   :header-rows: 1

   * - Stretch
     - Budget
   * - source partition, clock-to-output and wire to ``ring_out``
     - 540
   * - channel wire between the partitions
     - 760
   * - destination partition, ``ring_in`` through the stop logic to its
       register, setup included
     - 640

So ``ring_out`` has an output delay of 760 + 640 = 1400 ps and ``ring_in``
an input delay of 540 + 760 = 1300 ps, and the partitions' budgets add up
to the cycle. The channel share also holds the skew between the dividers of
two partitions (100 ps by the specification) and the hold buffers that the
short hops need: the hops from port 3 to 7 and from port 4 to 0 cross only
the middle channel.

Bank links
----------

The bank links run on their partition's ``clk_bank``, with 1600 ps of input
and output delay at the top's pins. The partition's pins lie on its outer
edge, next to the die edge, so the top adds only the wire from the die pin
to the partition pin. The partition's budget is 1700 ps, which leaves 100 ps
for that wire and 4000 - 120 - 1700 = 2180 ps inside the partition.

In the partition the budgets count from the mean ``clk_bank`` arrival at its
registers. At the top every register on ``clk_bank_p<p>`` is inside the
partition's block, and sign-off measures no mean arrival inside a block, so
the budgets there count from the clock's latency at the ``clk_bank_o`` pin.
That point is earlier than the partition's registers by the top's clock
buffer and the partition's own divided tree (about 160 ps at the slow
corner). The timing view counts that tree into the hold time of every bank
input, which is 64 ps at the slow corner.
The top's hold check at the bank inputs is therefore pessimistic by the
tree, and you must not read its misses there as real until the partition
absorbs the tree or flat timing clears them. A reference pin at
``clk_bank_i`` would count from the partition's clock pin, but it loses the
credit for the clock path that launch and capture share, so it is worse.

AXI4-Lite and interrupt
-----------------------

The AXI4-Lite slave runs on the top's ``clk_half``. The host fabric is far,
so its pins have 1000 ps of input delay and 1100 ps of output delay, which
leaves 940 ps from an input pin to its register and 840 ps from a register
to an output pin. ``irq`` is read by the same host and takes the output
budget of the AXI4-Lite pins.

Resets and align
----------------

``rst_n``, ``rst_bank_n`` and ``rst_axi_n`` may assert at any time and
enter two-register synchronizers on ``clk_core`` at the clock pin. They have
no input delay. A maximum delay of 800 ps from each pin bounds the wire to
the synchronizer, and their hold checks are removed. The synchronizers are
listed as crossings in the sign-off configuration.

The synchronized resets reach the partitions from the top's reset pipelines
on ``sync_div_rst_n``, ``sync_rst_n`` and ``sync_bank_rst_n``, and are
registered once more inside. They take the crossbar's split: 650 ps at the
top and 350 ps in the partition. ``port_id`` is tied at the top, so no edge
ever reaches it and its input delay would be 0. Sign-off needs a budget
above 0, so it is 1 ps.

``align`` is synchronous to ``clk_core`` and is sampled by one register at
the clock pin. Its input delay is 500 ps, half the core cycle for the host's
launch and the wire to the die.

Scan
----

In functional mode ``scan_mode`` is held at 0 by case analysis, which
selects ``clk_core`` in the top's clock mux and the divided clocks in every
bypass mux. Sign-off's functional mode also holds ``scan_en`` at 0, by
setting ``scan_enable`` to 0 before it reads the constraints. The layout
flow leaves ``scan_en`` free, because repair does not buffer a net held by
case analysis, and the enable fans out to every register. The flow
therefore also times the shift paths at the core clock and repairs their
hold. In the flow alone the free enable gets four core cycles (a multicycle
path from ``scan_en``), because it changes only between shift and capture
at the scan clock's period and is held at 0 in functional operation. As a
one-cycle input it cost about 2,900 buffers of setup repair on its tree.
The multicycle path is not in sign-off's constraints, which hold the enable
constant in each mode, and the testbench holds it at 0 in every run. The scan flops keep their scan-input checks with the enable at 0, so
sign-off times the shift paths in functional mode too. The scan pins have
these budgets against ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Top
     - Partition
   * - ``scan_en``, ``scan_in``
     - input 200
     - input 500
   * - ``scan_out``
     - output 200
     - output 500

The difference of 300 ps is the top's wire from the notch wall to the
farthest partition. In the layout flow ``scan_en`` has a tree of
1000 - 30 - 500 = 470 ps to every register of a partition. ``scan_in``
keeps its budget in functional mode, because the scan-input checks stay.

In mode ``shift`` case analysis holds ``scan_mode`` and ``scan_en`` at 1.
The top's clock mux sends ``clk_scan`` to every partition's ``clk_core``
pin, the bypass muxes return it on ``clk_half_o`` and ``clk_bank_o``, and
every register shifts on ``clk_scan``. The top creates the returned clocks
on the ``_o`` pins as ``clk_scan_half_p<p>`` and ``clk_scan_bank_p<p>``,
because the partition's view has only the divider arc there. That arc is
slower than the bypass mux, so the top's shift timing takes the returned
clocks somewhat late.

.. list-table::
   :header-rows: 1

   * - Pins in shift
     - Top
     - Partition
   * - ``scan_in``, ``scan_out``
     - 4000
     - 5000
   * - every other data pin
     - 4000
     - 5000

Functional pins are not used in shift, but they keep a budget so that no
path goes untimed. The top's share of 1000 ps covers its wire to the
farthest partition with room to spare.

In shift the partition's ``clk_half_o`` and ``clk_bank_o`` carry
``clk_scan`` itself through the bypass muxes, so they switch on both of its
edges. A falling edge leaves 5000 ps after the rising one and is captured
by the next rising edge. Each edge must leave within 470 ps of its clock
edge, as in functional mode, which gives separate maxima:

* rising: 10000 - 120 - 470 = 9410 ps;
* falling: 5000 - 120 - 470 = 4410 ps.

The minimum is 500 ps for both edges.

Drive and load
--------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF, about 50 um of wire to the next repeater. When you write a
partition's timing views, set ``::writing_views`` to 1 before you read its
constraints, so that the clock ports have no driving cell. The view writer
would otherwise add that cell's delay to every arc of the view, and the top
would count it twice.

Budgets at a glance
-------------------

Input and output delays are maxima in ps against the mean clock arrival at
the level's registers, except at the top's bank links (see Bank links).
Every minimum is 0, except on ``clk_half_o`` and ``clk_bank_o``, where it
is 500.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Clock
     - Input
     - Output
   * - partition
     - ``xbar_*``
     - ``clk_core``
     - 650
     - 650
   * - partition
     - ``sync_*``
     - ``clk_core``
     - 650
     -
   * - partition
     - ``port_id``
     - ``clk_core``
     - 1
     -
   * - partition
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 500
     - 500
   * - partition
     - ``clk_half_o``, ``clk_bank_o``
     - ``clk_core``
     -
     - 500
   * - partition
     - ``ring_in``, ``ring_out``
     - ``clk_half``
     - 1300
     - 1400
   * - partition
     - ``bank_*``
     - ``clk_bank``
     - 1700
     - 1700
   * - top
     - ``bank<p>_*``
     - ``clk_bank_p<p>``
     - 1600
     - 1600
   * - top
     - ``axi_*``, ``irq``
     - ``clk_half``
     - 1000
     - 1100
   * - top
     - ``align``
     - ``clk_core``
     - 500
     -
   * - top
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 200
     - 200
   * - top
     - ``rst_n``, ``rst_bank_n``, ``rst_axi_n``
     - none
     - 800 maximum delay
     -
