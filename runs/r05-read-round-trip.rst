R05: read round trip
====================

After the bench race was fixed, the reads run measured 0.51 of full read
rate at the shortest answer time, against 64/(102 + A) = 0.60 from the
specification's stage table. A probe of one READ and its COMPLETION in the
latency run (A = 4) gave each stage's time:

.. list-table:: Core cycles from the READ's last rx beat
   :header-rows: 1

   * - Stage
     - Table
     - commit 9773fae
     - commit 443024f
   * - READ first beat presented to the answering bank
     - 16
     - 24
     - 20
   * - completion offered
     - 64 + A
     - 72 + A
     - 68 + A
   * - header presented to the requester
     - 76 + A
     - 96 + A
     - 88 + A
   * - last word leaves the table, tag freed
     - 105 + A
     - 115 + A
     - 106 + A

Commit 443024f fills the tag table straight from the crossbar input, reads it
in two cycles instead of four, places completion words as they arrive and
frees the tag with the last word's issue. A tag is now held 103 + A cycles.
The reads run gives 0.5543 against its pass line of 0.5434, the latency run
7 clk_bank cycles (was 8), and one-word packets move at 1.000 word per cycle.
The stage table in the specification now carries the probed times.
