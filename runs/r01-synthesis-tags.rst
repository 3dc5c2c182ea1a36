R01: first synthesis and the choice of TAGS
===========================================

The first full RTL of the partition (commit 662de69) was synthesized at the
slow corner for each value of ``TAGS`` that the specification accepts. The
plan sizes the partition at about 27,000 cells and asks for the value of
``TAGS`` that comes nearest.

.. list-table::
   :header-rows: 1

   * - ``TAGS``
     - Cells
     - Registers
   * - 16
     - 37,304
     - 12,831
   * - 32
     - 49,771
     - 18,098
   * - 48
     - 62,363
     - 23,397
   * - 64
     - 75,376
     - 28,645

Each tag costs about 760 cells, because the tag table is in flops and the
kit's scan flops have an inverted output only, so every data flop also needs
an inverter. Even at 16 tags the partition is 38% over the plan, and without
any tags it would still be about 25,000 cells.

``TAGS`` was set to 16. At 16 tags no bank answer time keeps full read rate
(a tag is held 103 + A core cycles, against 4 x 16 = 64), which the
specification states under Reads and completion tags. The top's own logic
came to 13,600 cells against the plan's 18,000.

Not run: synthesis with a flop-to-inverter merge, or a tag table in a
memory macro, either of which would change the per-tag cost.
