R03: first bench runs on the full RTL
=====================================

The twelve bench runs were first built on the RTL of commit c58b958 with the
bench of commit 6e6a36f, in the simulator that sign-off uses.

.. list-table::
   :header-rows: 1

   * - Run
     - First result
     - Cause
     - After
   * - streams, reads, short
     - packets out of order or corrupt; 0.888 words per cycle
     - the bench drove the rx pins one clk_bank cycle after its bank model
       had moved, because the simulator reordered two statements that
       depended on each other only through class objects
     - pins written from each step's returned values with nonblocking
       assignments, moved beats taken from the pins (commit a395cbb)
   * - reset_bank
     - reserved header bits set after a bank reset
     - the same bench race, after the reset
     - passes since commit a395cbb
   * - mailbox
     - ``BARRIER_COUNT`` kept its value after a ``BARRIER_EXPECT`` write
     - RTL: the write did not restart the count
     - fixed in commit 352be5c
   * - reads
     - 0.51 of full read rate against 0.60
     - RTL: a tag was held 112 + A core cycles against 102 + A
     - see R05

The same bench ran in the four-state simulator without the race, which
located the fault in the bench rather than in the RTL. A check was added that
fails when the beat on the pins is not the bank's current beat, and it was
seen to fail with the old pin copy put back.

With commit 443024f all twelve runs pass in sign-off's bench check.
