Project checks
==============

Sign-off times each level on its own, with the partition as a timing view,
and does not judge the targets below. The project measures them with its own
scripts in ``tests/``. Each script takes its inputs from environment
variables, so you can run it on any stage. A script that cannot read an
input, finds no data or meets an unparsed report fails. A run without
extracted parasitics is a development run, says so on every result line and
exits 2, never 0.

Run the Tcl scripts from the repository root with the layout tool's command
(``PNR_CMD`` in ``tools/tools.mk``) or with ``openroad``, and set
``FLOW_DIR`` to ``flow``.

Flat timing
-----------

``tests/flat_timing.tcl`` reads the top's netlist and the partition's netlist,
links the partition under each of the eight instances with the hierarchy
kept, and reads the top's SPEF and the partition's SPEF once for each
instance (``read_spef -path u_port<p>``). It then reads the top's
constraints for mode ``func`` at one corner a session: ``slow`` reads the SS
Liberty and ``fast`` the FF Liberty, with the same SPEF.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``FLAT_CORNER``
     - ``slow`` or ``fast``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_PORT_NETLIST``
     - final netlists of the two levels
   * - ``FLAT_TOP_SPEF``, ``FLAT_PORT_SPEF``
     - parasitics of the two levels at that corner
   * - ``FLAT_DEVELOPMENT``
     - 1 allows a run without SPEF, with ideal clocks

The top's constraints create ``clk_half_p<p>`` and ``clk_bank_p<p>`` on the
partition pins ``u_port<p>/clk_half_o`` and ``clk_bank_o``. Flat, those are
hierarchical pins, and a clock there would start without the divider in its
latency. The script therefore answers these two names with a leaf pin while
it reads the constraints, through ``tests/die_constraints.tcl``, which the
clock figures and the crossing list of the timed runs use too:

.. list-table::
   :header-rows: 1

   * - Top clock
     - Defined at the top on
     - Defined flat on
   * - ``clk_core``
     - port ``clk_core``
     - the same port
   * - ``clk_half``
     - ``u_clocks.u_half_buffer.u_buffer/Y``
     - the same pin
   * - ``clk_half_p<p>``
     - ``u_port<p>/clk_half_o``
     - ``u_port<p>/u_clocks.u_half_mux.u_mux/Y``, the bypass mux that
       drives the ``_o`` pin, or ``u_port<p>/u_clocks.u_half_buffer.u_buffer/Y``
       where there is no mux
   * - ``clk_bank_p<p>``
     - ``u_port<p>/clk_bank_o``
     - the same with ``bank``

A flat clock so starts at its divider and reaches its leaves through the
bypass mux, the ``_o`` pin, the short net at the top, the ``_i`` pin and the
partition's divided tree, all with their parasitics.

The script reports the worst setup and hold slack between every pair of the
18 functional clocks (``clk_core``, ``clk_half`` and the 16 partition
clocks) that has a path, then the worst slack of every path group, which
also covers the reset pins' maximum delay. It reads the rising-edge arrival
of each of the seventeen divided clocks at its bypass mux output, the last
cell of every divider, and takes the divider skew as the larger spread of
the late and of the early arrivals. It prints the worst setup path of the
bank link of port 0 and the setup and hold paths of the ring hop from port 3
to port 7, so that you can compare them with the top's sign-off paths.

It passes when no slack is negative, every driver that has a load has
parasitics, no driver is partly annotated and the divider skew is at most
100 ps. A driver with no load, such as the unused carry output of a half
adder, has no wire to annotate; the script counts those apart and lists the
first twenty drivers with a load that lack parasitics.

The report is kept in ``build/flat/`` as a hand-off view.

Clock figures
-------------

``tests/clock_figures.tcl`` measures insertion delay and skew at one corner.
With ``CLOCK_LEVEL=port`` it reads the partition's DEF and SPEF
(``CLOCK_PORT_DEF``, ``CLOCK_PORT_SPEF``) with the partition's own
constraints. With ``CLOCK_LEVEL=flat`` it loads the hierarchy as the flat
timing does (``CLOCK_TOP_NETLIST``, ``CLOCK_PORT_NETLIST``,
``CLOCK_TOP_SPEF``, ``CLOCK_PORT_SPEF``) and creates each partition's
divided clocks on its bypass mux output, as the flat timing does.
``CLOCK_CORNER`` is ``slow`` or ``fast``, and ``CLOCK_DEVELOPMENT=1`` lets a
partition run estimate its parasitics from placement.

A leaf is the clock pin of any register, latch or memory, which is what
``all_registers -clock_pins`` lists. The script reads the arrival of every
leaf from the timer and files the leaf under each clock whose rising edge
reaches it. A leaf behind an inverting clock cell sees that edge as a fall,
and the fall is then taken. The leaf's latency is the mean of its early and
late arrival, which takes the 5% derates out. Latencies count from the clock
pins of the level, so a partition alone starts at its own ``clk_core`` and
``_i`` pins and a flat run at the top's ``clk_core``.

Only the divider registers are left out (``u_clocks.half_divider*`` and
``u_clocks.bank_divider*`` in the top and in every partition), because they
are clocked near the root of the ``clk_core`` tree on purpose. The report
lists them with their latency. Every other leaf counts, and a leaf that no
clock reaches, a clock that reaches no leaf or an arrival line that the
script cannot parse makes the run fail.

The report has one row for each clock in each partition (and in the top)
with its leaf count, earliest, latest and mean latency and its skew, then
one row for each family (``clk_core``, the half-rate clocks and the
quarter-rate clocks) over the whole level, then the rising-edge latency at
each of the seventeen divider outputs (the bypass mux outputs) in a flat
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass rule
   * - skew within a partition, each clock, max minus min latency over that
       partition's leaves
     - at most 80 ps, at both levels
   * - skew across the hierarchy, each family over every instance and the
       top (flat only)
     - at most 100 ps
   * - skew between the divider outputs of all instances (flat only)
     - at most 100 ps
   * - mean insertion delay of ``clk_core`` leaves (flat only)
     - at most 595 ps, printed with its difference
   * - mean insertion delay of divided-clock leaves, each family (flat only)
     - at most 714 ps, printed with its difference

A partition run prints its insertion delays from its own pins for
reference, but judges only the skew within the partition, because the
targets count from the top's ``clk_core`` pin.

``make clock-figures-slow`` and ``make clock-figures-fast`` run the flat
level and the partition at one corner. Both runs always go, and the target
fails afterwards if either failed. ``make clock-figures-bad`` leaves the
clock pin of the first partition flop outside ``u_clocks`` open in a copy
of the partition netlist, and passes only when the flat run fails with
leaves that have no clock arrival. You can also set ``CLOCK_SKEW_LIMIT`` to
a number of picoseconds, which replaces both skew limits, to see the skew
rules fail.

Targets
-------

``tests/check_targets.tcl`` reads one level's DEF (``TARGETS_DEF``, with
``TARGETS_LEVEL`` set to ``port`` or ``top`` and the macro and partition LEFs
in ``TARGETS_LEFS``).

.. list-table::
   :header-rows: 1

   * - Target
     - How it is measured
     - Pass rule
   * - partition utilization
     - area of the logic cells and taps over the core area less every macro
       with its 2 um halo, clipped to the core
     - within 3 points of 54%
   * - SLVT share, each level
     - ``_SL`` cells over all logic cells, taps, fillers and decaps left out
     - at most 32%
   * - routing layers
     - highest layer of pins, supply wires and signal wires
     - M6 in the partition, M7 at the top, and some routed nets present
   * - top channels
     - gaps between the placed partitions' boxes in each pair and across the
       middle channel, and from ports 5 and 6 to the notch walls
     - more than 0 and at most 12 um

Note that this utilization takes the halos out as well, so it reads higher
than the floorplan's figure, which takes out the macros alone.

Ports behind the top's straight wires
-------------------------------------

Sign-off wants a buffer at every port that switches. At the top it reads
each partition as its abstract and timing view, so a top port that is wired
straight to a partition pin (the bank links) meets the block and not the
buffer behind that pin. ``tests/check_block_ports.py`` stands in for that
item. It reads the top's and the partition's DEF, finds the top ports whose
nets reach only partition pins, and checks each partition pin that they
reach: an input must reach buffers alone (buffers, delay cells or
inverters), and an output must be driven by one. ``make check-block-ports``
runs it on the final layouts. ``make check-block-ports-bad`` puts an AND2
behind ``bank_rx_valid[1]`` in a copy of the partition's DEF and passes only
when the check fails on it.

Scan shift
----------

``tests/scan_shift.sh port`` shifts through the chains of the partition
alone, and ``tests/scan_shift.sh noc`` through the 34 chains of the whole
top, with the partition's netlist under every instance. Both run in mode
``shift``, with ``scan_mode`` and ``scan_en`` at 1 and every register on
``clk_scan``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``SCAN_PORT_NETLIST``, ``SCAN_PORT_SPEF``
     - final netlist and parasitics of the partition
   * - ``SCAN_TOP_NETLIST``, ``SCAN_TOP_SPEF``
     - the same for the top, for ``noc``
   * - ``SCAN_CORNER``
     - ``fast`` (the default) or ``slow``
   * - ``SCAN_CUT``
     - 1 cuts chain 0 of the partition in a copy of its netlist
   * - ``SIM_CMD``, ``PNR_CMD``
     - the simulator and the layout tool, from ``tools/tools.mk``

The script runs three steps, and their files stay in
``build/checks/scan/<level>_<corner>``:

#. ``tests/scan_chains.py`` reads the chain order from the netlists
   themselves. It starts at each ``scan_in`` bit and follows the net to the
   next scan input (``SI``), through buffers, inverters and latches, and at
   the top into a partition's ``scan_in`` pin and on from the matching
   ``scan_out`` pin, until it reaches a ``scan_out`` bit of the level. A
   latch on the way is a lockup latch and adds no cycle. The tracer counts
   the flops and the inversions of each chain (every scan flop has only an
   inverting output) and writes the order to ``chains.txt``. It fails if a
   net leads to two scan inputs or to none, if a flop is passed twice, if a
   scan flop or a partition's scan pin is on no chain, if a register has no
   scan input, or if a scan flop is clocked on the falling edge, which the
   bench does not model. The placement's ``scan_chains.txt`` is not read.
#. ``tests/write_sdf.tcl`` runs in the layout tool. It links the level as
   the flat timing does, reads the SPEF, and writes an SDF of every cell
   and wire delay and every timing check at the corner. It reads no
   constraints, so no arc is disabled. Drivers without parasitics are
   counted and still get their cell delays.
#. The simulator runs ``tests/scan_shift_tb.sv`` on the netlists with the
   kit's cell models, and the bench annotates the SDF with
   ``$sdf_annotate``. The bench flushes every chain with zeros, shifts a
   random 64-bit pattern into each, and checks that each output carries the
   pattern exactly the traced length of cycles later, inverted if the chain
   inverts an odd number of times. A chain that is cut, short or long
   fails, and the bench names the length at which the pattern did appear.
   It also fails if the scan outputs change at the clock edge itself,
   because that means that the delays were not annotated.

The simulation needs the routed delays. With zero-delay cell models the
order in which a simulator runs the flops decides whether a flop takes its
neighbour's old value or its new one, so a chain can seem shorter than it
is. With the delays, a
chain comes out short only where data really reach a capture flop before
its clock does, which is a hold miss in shift. A timing-check violation of
the cell models turns its flop to X in the annotated simulation, so a
smaller hold miss shows as an X that runs down the chain. The bench takes
the SDF's maximum delay for every arc, data and clock alike, so a hold miss
that exists only between early data and a late clock shows in shift-mode
timing and not here. The script
derives the models of the three threshold flavors from the kit's regular
ones, and releases the D-pin checks of the scan flops from that, because
``scan_en`` selects ``SI`` in shift and a miss at D cannot corrupt the
flop.

``make scan-shift`` runs both levels at both corners. Every run goes, and
the target fails afterwards if any failed. ``make scan-shift-bad`` ties the
scan input of the middle flop of chain 0 to 0 in a copy of the partition
netlist and passes only when the bench reports chain 0 as failed. The
tracer reads the whole netlist in that run, so the simulation alone must
find the cut.

Timed runs of the die
---------------------

The dividers that make ``clk_half`` and ``clk_bank`` are clocked by
``clk_core``, and in the RTL their outputs change in the same time step as
every ``clk_core`` register. A register on a divided clock therefore takes
the value that a ``clk_core`` register takes on the same edge, where the
silicon takes the old one. The bench and sign-off's zero-delay netlist runs
both run every ``clk_core`` to ``clk_half`` or ``clk_bank`` crossing in
that order. ``tests/timing_sim.sh`` runs bench runs on the final netlists
of the whole die with the routed delays annotated, where each register
takes what arrives before its own clock edge, so that a function that rests
on the simulator's order fails there.

You run it with a corner and one or more bench runs, written as in the
``plusargs`` list of ``design.json``::

   bash tests/timing_sim.sh slow test=align test=mailbox

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``TIMING_PORT_NETLIST``, ``TIMING_PORT_SPEF``
     - final netlist and parasitics of the partition
   * - ``TIMING_TOP_NETLIST``, ``TIMING_TOP_SPEF``
     - the same for the top
   * - ``TIMING_SDF``
     - an SDF to use instead of writing one, for a changed copy of a netlist
   * - ``TIMING_BUILD``
     - build folder, ``build/checks/timing`` unless set
   * - ``SIM_CMD``, ``PNR_CMD``
     - the simulator and the layout tool, from ``tools/tools.mk``

The die runs in mode ``func`` (``scan_mode`` and ``scan_en`` at 0, as the
bench drives them). Every run gets ``+functional_only``, with which
``reset_core`` leaves out its last segment, traffic in mode ``shift`` with
``clk_scan`` at the core period, because mode ``shift`` is timed at
``clk_scan``'s 10 ns. The corner ``slow`` reads the SS Liberty and annotates
the SDF's maximum delays, and ``fast`` reads the FF Liberty and annotates
the minimum ones. The files of each corner stay in
``build/checks/timing/<corner>``, and the script runs these steps:

#. ``tests/write_sdf.tcl`` writes the SDF of the linked die, as for the
   scan shift. It is written once for each corner and kept while it is
   newer than the netlists and parasitics, because it takes about 1.1 GB.
#. ``tests/clock_figures.tcl`` measures the flat mean arrival of each clock
   family at its registers, and ``tests/pin_windows.py`` places the
   bench's instants in the pin windows (below).
#. ``tests/crossings.tcl`` lists every register pin on a divided clock
   that a ``clk_core`` register reaches, from the timer's paths between the
   clock groups with ``scan_en`` held at 0. ``tests/crossing_monitor.py``
   groups the data pins into classes by level and register name, with the
   bit and link indices taken out, and writes a monitor module that counts,
   at each capture edge after the reset release, whether the flop takes a
   new value.
#. The kit's cell models are copied for each threshold flavor, as for the
   scan shift, and every timing check keeps its notifier, because a D-pin
   miss in mode ``func`` corrupts the flop.
#. The simulator runs the bench (``tb/monsoon_tb.sv`` and the files of
   ``design.json``'s bench) with the netlists in place of the RTL, beside
   ``tests/timing_sim_top.sv``, which annotates the SDF on
   ``monsoon_tb.dut`` with ``$sdf_annotate``, and the monitor. The bench
   gets its own plusargs, ``+drive_ns`` and ``+functional_only``. The
   options in
   ``SIM_CHECK_REPORT`` make every failed timing check turn its flop to X
   and list it in ``<run>.checks``, one row a check with its time in ps.

The bench is compiled unchanged but for one character. The simulator reads
the string escape ``\r`` as the letter r, so the script compiles a copy of
``tb/monsoon_bank_pkg.sv`` in which the case reader's ``"\r"`` is written
``"\015"``, the same byte. Without it the reader cuts every word at its
r's, and the runs that look up a case row by name stop at once.

A run passes when all of these hold:

.. list-table::
   :header-rows: 1

   * - Item
     - Pass rule
   * - simulator
     - exits 0
   * - bench
     - its last verdict line is ``BENCH PASS``, and no ``BENCH FAIL`` line
       is printed
   * - annotation
     - the ``clk_core`` edge reaches a flop of ``u_port0`` later than the
       pin edge
   * - timing checks after the release of the start-up reset (``rst_n``
       rising at the pin)
     - none fails
   * - timing checks before that release
     - counted and reported, not judged, because the die starts from X
   * - list of failed checks
     - present, with every row read
   * - crossing monitor
     - its counts are printed at the end

A missing file, an unreadable count or a run without a verdict fails.

Pin windows
~~~~~~~~~~~

The bench drives and reads the pins on ``bench_clock``'s falling edge, 0.5 ns
after each ``clk_core`` edge at the pin, plus ``+drive_ns``. It drives a
group's inputs on the falling edge after the edge of the group's clock and
reads its outputs on the falling edge before the next one. The functional
constraints count each budget from the mean arrival of the group's clock
at its registers, so the instant must fall inside these windows, counted
from the launching ``clk_core`` edge at the pin, with A the mean arrival
and T the period:

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Bench instant
     - Window
   * - bank link inputs
     - ``clk_bank``, T = 4 ns
     - 0.5 ns + drive
     - A to A + 1600 ps
   * - bank link outputs
     - ``clk_bank``
     - 3.5 ns + drive
     - A + T - 1600 ps to A + T
   * - AXI4-Lite inputs
     - ``clk_half``, T = 2 ns
     - 0.5 ns + drive
     - A to A + 1000 ps
   * - AXI4-Lite outputs
     - ``clk_half``
     - 1.5 ns + drive
     - A + T - 1100 ps to A + T
   * - ``align``
     - ``clk_core``, T = 1 ns
     - 0.5 ns + drive
     - A to A + 500 ps

The script chooses the latest drive that every window allows, less 20 ps
and rounded down to 10 ps, below the bench's own limit of 0.45 of the core
period. It prints each window with its instant and fails when an instant
falls outside. The reset pins have no hold budget and enter two-register
synchronizers, so they have no window.

The bench reads ``rx_ready``, ``rx_admit`` and ``irq`` at the same instant
as the other outputs of their clock, before the next edge, so every read
falls in its window. A bank acts on ``rx_ready`` and ``rx_admit`` of the
cycle that has just ended, as a bank with registered inputs must under
these budgets, and a request offered as soon as a link opens moves two
``clk_bank`` edges after the first open cycle. The drive rule above was
chosen when these three pins were read just after their clock's edge, and
the timed runs have not been repeated with the present bench.

In mode ``shift`` the link registers run on the scan clock, and their pins
can change on every core edge. There the check of the links leaving reset
reads ``rx_ready`` and ``rx_admit`` before every core edge and judges each
link's first cycle with ``rx_ready`` high, in which ``rx_admit`` must be
high too (R27). The timed runs leave mode ``shift`` out, so this read is
not placed in a window.

Crossings
~~~~~~~~~

The crossings fall into these groups. The runs of ``make timing-sim``
exercise every class in at least one partition, and all but five in every
partition: the ring stops' ``overflow_seen``, ``overflow_sent``,
``excess_seen``, ``excess_sent`` and ``taken_dropped``, which the bench's
credit and reset cases reach at some ports only.

.. list-table::
   :header-rows: 1

   * - Group
     - Capturing registers
     - Clock
   * - gearbox receive links
     - ``u_gearbox.g_link[*].u_rx`` ``admit_bank``, ``ready_bank``,
       ``beat_valid``
     - ``clk_bank``
   * - gearbox transmit links
     - ``u_gearbox.g_link[*].u_tx`` ``data_bank``, ``valid_bank``,
       ``loaded_bank``, ``moved_bank``
     - ``clk_bank``
   * - ring stops, credit and barrier paths
     - ``u_ring`` token, excess, overflow, barrier, done and flit registers
     - ``clk_half``
   * - top ring and mailbox, fed by the handovers
     - ``u_ring.report_*``, ``u_ring.ring_flit``, ``u_mailbox``
     - ``clk_half``
   * - AXI4-Lite slave
     - ``u_axi``
     - ``clk_half``

A class counts as exercised when its flops take a new value at a capture
edge in every partition (one instance for a top class). The report of each
corner, ``coverage.txt``, lists every class with its flop count, the owners
that saw a change, the changes and one source register, taken outside the
reset synchronizers where the class has another source.

The check does not cover the crossings from the divided clocks back to
``clk_core``, where the RTL order already matches the silicon, the scan
paths (``SI`` and ``SE``), which mode ``func`` holds still, or the memories'
pins. Each corner takes one delay of the SDF for every arc, the maximum at
``slow`` and the minimum at ``fast``, so a path whose data is early and whose
clock is late is not simulated, and that case is left to static timing.

``make timing-sim`` runs both corners side by side, each on three threads
(``TIMED_SIM_CMD``), with the runs ``align``, ``reset_bank``, ``mailbox``,
``credit`` and ``reset_core``, and prints one line for each run and corner
and the run time. ``make timing-sim-bad`` puts two faults into copies of the
partition netlist and passes only when the timed run of ``test=align`` at
the fast corner fails each with a ``BENCH FAIL`` line. The first holds
``admit_q`` of link 5 at 0 during the logic reset, by an AND of its D input
with the partition's logic reset. That is the reset half of the partition's
mutant 4, which inverts the whole next value of the register. The bench on
the RTL catches the drawn mutant only in mode ``shift``, which the timed
runs leave out, and it fails an RTL copy with the reset value alone at
start-up in mode ``func`` (R27). Like the second fault, this one therefore
shows that the timed run fails, not that it tells the two orders apart.
The second forces the clock gate of link 2's transmit head word open, so
that a ``clk_core`` register behind a ``clk_bank`` crossing loads on the
capture edge too. The new cells have
no delays in the SDF and switch at once.

AXI slave mutant proof
----------------------

The top's mutant 10 inverts ``rready`` in the term ``rvalid && rready`` of
the AXI4-Lite slave, in the logic of ``bvalid`` alone. The changed term
acts only while ``rvalid`` is high, and ``bvalid`` is then low with or
without the mutant, so no bench run can catch it. ``make proof-axi``
proves instead that it changes no output.
``tests/formal/mutate_axi.py`` writes a copy of the slave in which
``bvalid`` is cleared under its own copy of the response condition with
the one term changed, and ``tests/formal/prove_axi.sh`` runs SymbiYosys
(yosys-smtbmc with Yices) on the miter ``tests/formal/axi_miter.sv``, which
drives the original and the copy from the same free inputs.

Both copies start from one power-up state with the reset asserted, because
the request registers have no reset. From there the miter asserts that
every output and every register of the two copies are equal in every
cycle, and that the original holds ``bvalid`` or ``rvalid`` only in state
``RESPOND`` and never both. The last two assertions make the equality
inductive. The proof runs in mode ``prove`` to a depth of 12 cycles, so it
passes only when both the base case from reset and the induction step
pass. Any other status, an unknown one included, fails the target.

The inputs are free in every cycle, so the proof covers every sequence
that the top can give the slave, the mailbox's ``access_done`` included.

``make equiv-axi-mutant`` proves the same copy after synthesis with the
equivalence check, from one reset cycle on (``tools/README.rst``).

``make proof-axi-bad`` runs the same proof on a copy with ``bready``
inverted in ``bvalid && bready``, which keeps ``bvalid`` high after the
host has taken the response. The target passes only when the proof fails
with a counterexample from reset.

Receive link drop proof
-----------------------

The top's mutant 94 holds ``drop_completion`` of port 5's link 0 at 0 in
the logic of the ingress register ``completion_offset``. That register
then loads in a cycle where the link drops its open completion, but only
if the same cycle also writes a completion word of that link
(``completion_write``). Such a write needs the arbiter's grant, the grant
needs ``word_valid`` and the word must be a completion word, so the mutant
can act only where the link raises ``drop_completion``, ``word_valid`` and
``word_completion`` together. ``make proof-rx-drop`` proves that it never
does, so the mutant changes no output.

``tests/formal/prove_rx_drop.sh`` runs SymbiYosys on
``tests/formal/rx_drop_check.sv``, which holds one receive link with its
word queue. The harness divides ``clk_core`` as the port's clock unit does
and registers the resets the same way. Every other input is free, the
bank's beats and the ingress's ``admit`` and ``request_room`` included,
under these assumptions:

* the resets are low for the first 12 core cycles;
* the bank reset input holds each value for at least 4 core cycles, and
  the logic reset stays low for at least 8, as the top's clock unit
  delivers them;
* the ingress pops only a word that the link offers.

The proof uses ABC's PDR engine with no bound, so only a pass decides it.
The divider's stop in a whole reset is not modelled: the link's outputs
are cleared before the clocks stop, and the logic reset stays low until 8
cycles after they start again, which the harness's reset reaches as well.
A cover task in the same run shows that the link drops a completion with
words queued and offers a completion word during a bank reset under the
same assumptions. The target fails unless both the proof and the cover
pass.

``make proof-rx-drop-bad`` runs the same job on a copy of the link whose
``word_valid`` lacks the term that holds it low while the open packet's
queued words are dropped. The target passes only when the proof fails with
a counterexample.

Stage trace
-----------

``make stage-trace`` runs ``tests/stage_trace_tb.sv`` on the RTL of the
whole die with one thread of the simulator. The testbench drives the bank
pins and follows one packet at a time by hierarchical reference, from the
gearbox to the tx link, and prints the core cycle of every stage with the
register that shows it. It traces header-only and four-word WRITEs between
ports and inside one port, and completions, and fails where a stage falls
on another edge than the specification gives (Crossbar and pipeline) or
two traces of one kind differ. It then follows the credit loop of 24
one-word WRITEs from fresh shares at 0, 1 and 8 ring hops, which must take
22, 27 and 41 core cycles, and measures streams of one-word and five-word
WRITEs at every distance from 0 to 8 hops for 2,000 core cycles each. Each
one-word stream must move within 1% of 16 words over 24 + 2h core cycles
(22 inside a port), the loop of the simulation, which copies a token count
on the clk_half edge that changes it. The five-word rates are printed and
not judged. A stage or loop that is never seen, a missing line in the log
or a run that does not end fails the target.

``make stage-trace-bad`` runs it on two copies of the RTL: a tx link that
loads its beat register one core cycle late, which must fail on a stage
time, and a ring stop that copies the token counts one clk_half cycle
late, which must fail on the credit loops and the one-word streams. The
second copy takes no count earlier than silicon does, so its stream rates
bound silicon's from below.

Test inputs
-----------

The bench and the phase test read their fixed inputs from small text files
in ``tests/cases``, one file for each case. A line that starts with ``#`` is
a comment. The bench's files are listed under ``data`` in the bench entries
of ``design.json`` and ``designs/monsoon_port.json``, so sign-off copies
them with the sources. You must add a new file there as well.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``workload_shuffle.txt``
     - ``workload``
     - steps of the shuffle and data words in each write
   * - ``workload_random.txt``
     - ``workload``, ``reset_bank``, ``reset_core``, ``align``, ``mailbox``
     - rotating-spread traffic of each run
   * - ``latency_pairs.txt``
     - ``latency``
     - source and destination banks
   * - ``credit_overflows.txt``
     - ``credit``
     - shares overflowed by a duplicated token, with the overflow count
       expected after each
   * - ``reset_bank_held_read.txt``, ``reset_bank_cut_completion.txt``
     - ``reset_bank``
     - the two sequences found by the protocol models
   * - ``align_offsets.txt``
     - ``align``
     - offsets of the out-of-phase align pulses
   * - ``phase_shifts.txt``
     - ``tests/run_phase.sh``
     - align shifts after the power-up reset

The shuffle's permutation stays in ``shuffle_destination`` in the bench
package, because the formula reads more clearly there than as 64 tables of
destinations. The bank numbers, register writes and expected register values
of the other runs also stay in the bench, where each sits next to the step
and the check that it belongs to.

A file that cannot be opened or holds no rows, a row without the expected
count of numbers, a missing named row and, in the shuffle and ``reset_bank``
files, a row that the run does not read end the run with
``BENCH FAIL`` (``PHASE FAIL`` in the phase test). The plusarg
``+cases=DIR`` reads the files from another folder. Nothing under ``tests``
or ``tb`` was taken from another project or a standard, so
``tests/fixtures`` does not exist yet.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat timing
     - placed netlists with parasitics estimated from placement given as
       routed, so clocks are propagated through no tree
     - 1,624 drivers without parasitics and negative slack on every clock
       pair (``clk_half`` to itself -30,266 ps setup), each listed as FAIL
   * - clock figures
     - the placed partition, whose clock nets have no tree, with its
       estimated SPEF
     - FAIL, skew within the partition of 10,420 ps on ``clk_core``,
       311 ps on ``clk_half`` and 444 ps on ``clk_bank``
   * - targets
     - the placed top with ``u_port1`` moved 2 um east in a copy of its DEF
     - FAIL, pair channel of ports 0 and 1 at 13.664 um
   * - scan shift
     - ``SCAN_CUT=1``, which ties the scan input of the middle flop of
       chain 0 to 0 in a copy of the partition netlist
     - FAIL, chain 0 never carries the pattern (R12)
   * - chain tracer
     - the same cut copy given to ``tests/scan_chains.py``
     - FAIL, the chain of ``scan_in[0]`` ends after
       ``u_egress.g_next[53].value[6]$_DFF_P_`` (R12)
   * - clock figures
     - a copy of the partition netlist with the clock pin of
       ``u_egress.command_issued`` left open, flat at SS
     - FAIL, 8 leaves have no clock arrival (R12)
   * - bench inputs
     - ``+cases=`` pointing at an empty folder, latency run
     - ``BENCH FAIL`` and ``$fatal``, ``latency_pairs.txt`` cannot be opened
   * - bench inputs
     - a copy of ``latency_pairs.txt`` whose last row reads ``14 fifty-seven``
     - ``BENCH FAIL``, data row 3 has ``fifty-seven`` where a number belongs
   * - bench inputs
     - a copy of ``workload_shuffle.txt`` with an added row ``window 500``
     - ``BENCH FAIL``, data row 3 is read by no test
   * - bench, links leaving reset
     - ``make links-open-bad``: the partition's mutant 4 as drawn, in a copy
       of the RTL, ``reset_core``
     - ``BENCH FAIL bank 5: rx_ready high and rx_admit low in its first core
       cycle after the whole reset into mode shift``, on link 5 of every
       port, while the RTL passes (R27)
   * - phase test
     - ``+cases=`` pointing at an empty folder
     - ``PHASE FAIL``, ``phase_shifts.txt`` cannot be opened
   * - AXI slave mutant proof
     - ``make proof-axi-bad``, ``bready`` inverted in the slave's
       ``bvalid`` condition
     - FAIL, counterexample from reset at step 5, outputs differ
   * - receive link drop proof
     - ``make proof-rx-drop-bad``, the link's ``word_valid`` without its
       guard against the dropped words
     - FAIL, counterexample at step 67, a completion word offered in the
       cycle that drops the open completion
   * - stage trace
     - ``make stage-trace-bad``, the tx link's beat register loaded one
       core cycle late in a copy of the RTL
     - FAIL, 11 errors, the beat register loaded at ``t+18`` where the
       specification gives ``t+17`` in every request trace, and at
       ``t+22`` for ``t+21`` in every completion trace
   * - stage trace
     - ``make stage-trace-bad``, the ring stop's copy of the token counts
       one clk_half cycle late in a copy of the RTL
     - FAIL, 10 errors, loops of 29 and 43 core cycles for 27 and 41, and
       every one-word stream from 1 to 8 hops under its rate (0.572 for
       0.615 at 1 hop)
   * - AXI slave mutant equivalence
     - ``make equiv-axi-mutant-bad``, the same ``bready`` copy synthesized
     - FAIL, not equivalent at ``bvalid``
   * - timed runs of the die
     - ``make timing-sim-bad``: ``admit_q`` of link 5 held at 0 in the
       logic reset, the reset half of the partition's mutant 4, in a copy
       of the partition netlist, ``align`` at FF
     - ``BENCH FAIL bank 5: rx_ready high and rx_admit low in its first
       clk_bank cycle after the start-up reset``, on link 5 of every port
       (R22). The bench on an RTL copy with the same fault fails on the same
       line (R27).
   * - timed runs of the die
     - ``make timing-sim-bad``: the clock gate of transmit link 2's head
       word forced open in a copy of the partition netlist, so that its
       register loads on the capturing edge too, ``align`` at FF
     - ``BENCH FAIL bank 18: delivered header xxxxxxxxxxxxxxxx names
       destination 0`` (R22)

Results on the routed layouts
-----------------------------

These are the results of release run R26 on its routed layouts, those of
release 1.2 (run R21): the partition laid out again on the release 1.0
outline and pins and the top patched as in release 1.1, with the
parasitics that the final stages extracted. The kit has one set of extraction rules, so
both corners read the same parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - pass: worst setup +38.8 ps, worst hold +40.8 ps, divider skew
       69.3 ps
   * - flat timing, FF
     - pass: worst setup +304.2 ps, worst hold +6.4 ps, divider skew 32.6 ps
   * - clock figures, flat and partition, SS and FF
     - pass: skew within a partition at most 40.6 ps on ``clk_core``,
       3.4 ps on ``clk_half`` and 8.7 ps on ``clk_bank`` at SS, flat and
       alone; 59.7 ps on ``clk_core`` across the hierarchy at SS, 65.5 ps
       between the seventeen divider outputs; mean insertion 511.9 ps on
       ``clk_core`` and 628.0 and 631.0 ps on the half and quarter rate,
       under the 595 and 714 ps targets
   * - targets, partition
     - pass: utilization 56.4% (54% within 3 points), SLVT share 3.3% and
       routing within M6
   * - targets, top
     - pass: channels, SLVT share 5.1% and routing within M7
   * - scan shift, both levels, SS and FF
     - pass: four partition chains of 3,210 flops, 34 top chains
   * - block ports
     - pass: a buffer behind each of the 552 partition pins that the top's
       bank-link ports reach
   * - timed runs of the die, SS and FF
     - pass: ``align``, ``reset_bank``, ``mailbox``, ``credit`` and
       ``reset_core`` at each corner, no timing check failed after the reset
       release, in 3,450 s beside the sign-off runs
   * - AXI4-Lite mutant proof and equivalence
     - pass: the mutant gives the slave's outputs from reset under every
       input sequence (induction), and its synthesized copy is equivalent
   * - floorplan, both levels
     - pass on the partition's placement and on a fresh placement of the
       top's RTL; the top's patch keeps the release 1.0 floorplan, which R15
       passed
