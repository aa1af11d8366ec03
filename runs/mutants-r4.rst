Survivors of the top's mutant check on the mended RTL (mutants-r4)
==================================================================

The top's mutant check in signoff-r9 caught 26 of 30 mutants and 15 of 20 of the control draw. This
record covers mutants 1, 21, 26 and 29 and control mutants 91 and 94. None of them changes a value
at a port in functional operation, so no bench case was added and the bench is unchanged. Each
finding below comes from reading the RTL. Copies of the RTL with mutants 21, 26 and 94 applied,
outside the repository, were built with the bench and passed all twelve runs of the sign-off list.

Survivors that change no port
-----------------------------

- Mutant 1 clears bit 0 of shard 0's ``p6_kind`` ahead of ``kind <= OP_FLUSH`` in the logic of
  ``h4_from_p6``. OP_FLUSH is 9, and for a 4-bit kind the test is true exactly when bit 3 is 0 or
  bits 2 and 1 are both 0. Bit 0 takes no part, so the compare gives the same result for all
  sixteen values. No copy was run.
- Mutant 26 holds ``command_ready`` at 1 in ``beat``, the host command unit's accepted beat. The
  unit's ready is 1 from reset and is cleared only by a last beat, which leaves the receive states
  in the same cycle, and it is set again only as the reply leaves and the unit returns to
  RECEIVE_KEY. So ready is 1 in exactly the receive states, and only those states and the captures
  that they gate read ``beat``. The ready's own next value reads ``beat`` only where ready is 1.
- Mutant 29 holds ``test_mode`` at 0 on the SE pin of the clock gate of place 8 of cache 2's result
  queue. ``test_mode`` is 0 in operation, so the gate behaves alike. The change shows only in scan
  shift, where that gate would open only when its place is written. The bench runs in functional
  mode, and the interface gives no lookup behaviour in test mode.
- Control mutant 91 holds ``answer_ring[98]`` at 1 in the cone of cache 3's ring lane flags
  ``moved`` and ``unknown``. The array holds four lanes per ring place, so bit 98 belongs to lane 2,
  a destination lane. An answer changes those two flags only in odd lanes (``lane[0]``), so in lane
  2 the selected value equals the held one and the select has no effect. No copy was run.
- Control mutant 94 drops the reset of cache 3's ``attach_held``. The miss CAM's reset comes
  from the cache's reset synchronizer, which holds it for at least two clock edges after
  ``rst_n`` rises. The first edge clears ``plan_valid``, and with no valid plan no lane attaches,
  so the second edge loads ``attach_held`` with 0. The waiter counts are cleared under reset as
  before. The copy dropped the reset in all four caches.

The arbiter at cache 1
----------------------

Mutant 21 holds bit 1 of the next start of the round-robin arbiter at cache 1's invalidation port at
0, so the search starts only at shard 0 or shard 1. While shard 0 or shard 1 keeps an invalidation
waiting there, shards 2 and 3 are not served. The cache holds its lookups, answers and installs
(``hold`` in the cache's invalidation unit) from the cycle that it raises ready until the search of
the set ends, and raises ready again at the last search step when the next message is already
waiting. A starved invalidation is waiting by definition, so cache 1 stays held until it is taken,
and no result leaves cache 1 in between. The interface leaves the order of invalidations free, so
the results do not change. This agrees with the finding on the same mutant in the record of
mutants-r2.

A draft case for this mutant was run on the RTL and on the copy and was not committed. In the aging
run, 64 stations of shard 1 in 16 neighbouring buckets were cached in cache 1 and left to age out,
while 24 lookups of a station of shard 2 waited in cache 1's queue behind a stopped result port.
The station moved as the first age-out was notified, and its move was notified at cycle 21330.
The result port was opened 48 cycles later.

==========================================  ============  ============
Cycle                                       RTL           Copy
==========================================  ============  ============
Shard 2's invalidation taken at cache 1     21331         21487
Shard 1's invalidations taken before it     0             26
First result after the held head            21500         21523
Results of the station with the new port    46 of 46      46 of 46
==========================================  ============  ============

No result carried the old port on either. Both runs failed only on aging checks that the draft
tripped itself, because half of the 64 stations, learned after their buckets' visit, aged out a
period later than it waited for.

The one gap that the reading leaves is the age tick. A cache takes ``INV_AGE_TICK`` without a set
search and is free for two cycles before it raises ready again, so a queued lookup could leave with
the old entry if a tick reaches cache 1 while a starved invalidation waits more than 48 cycles
after its notification. The tick is sent once per age period by shard 0, at a phase that no port
shows, and a backlog from shard 1 that is sure to span a tick needs a period's worth of age-outs
learned in one phase of the sweep. No case was written for it.

Copies run
----------

=========  ============================================================  ===============
Mutant     Change in the copy                                            Sign-off list
=========  ============================================================  ===============
21         Bit 1 of the arbiter's next start held at 0, at cache 1's     12 of 12 passed
           invalidation port only
26         ``beat`` taken from ``command_valid`` alone                    12 of 12 passed
94         ``attach_held`` without reset, in every cache                 12 of 12 passed
=========  ============================================================  ===============

Left open
---------

Mutant 21 stays open for the age tick as described above. Mutant 29 can be seen only by a scan
shift simulation, which is not part of the bench. The top's check also left control mutants 96,
97 and 106 (the flush credit test and the age admission of shard 2's sweep, and the first-place
test of cache 0's ring answers), which this record does not treat.
