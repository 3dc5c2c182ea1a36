R34: the spare trial on the placed partition, on two outlines
=============================================================

CI places the partition and runs the spare stage on the placed layout
(``make check-spares-trial``), because it does not route. Until commit
bb35409 CI sized the partition from its own cell area, as it could not
build the release 1.0 layout that gives the released outline without the
project's history. On release 1.5's RTL that trial failed the spare plan's
reach. Commit bb35409 holds the released outline and pins in the
repository (``flow/port/monsoon_port.outline.def``), and CI now places the
partition on them.

Both trials were run from the same commit, bb35409, with an empty build
folder each, the layout tool on 4 threads:

.. code-block:: text

   make check-spares-trial
   make check-spares-trial PORT_RELEASED_DEF=

The first built the floorplan once from the release 1.0 DEF and once from
the outline file; the two floorplan DEFs and databases are byte for byte
the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Released outline
     - Sized from the cells
   * - Die
     - 101.520 x 150.120 um
     - 100.224 x 147.960 um
   * - Groups (all on the 36 um lattice)
     - 10
     - 10
   * - Utilization with the spares, stage's count
     - 52.94%
     - 54.51%
   * - Gearboxes, largest distance to a spare of each type
     - 40.2 um
     - 37.6 um
   * - Credit counters and log
     - 41.9 um
     - 38.2 um
   * - Tag table
     - 43.6 um
     - 44.1 um
   * - Offers
     - 36.2 um
     - 33.8 um
   * - Ring stop
     - 45.9 um
     - 51.3 um (FAIL, plan 46.0 um)
   * - Floorplan check with the spares
     - 59 passed, 0 failed
     - 58 passed, 1 failed

On the released outline the placed ring stop comes within 0.1 um of the
plan's reach, and the routed one of R33 within 0.4 um. The plan was not
changed: the released layouts are unchanged, and the check's limit stands.
A partition sized again needs its spare plan sized again.
