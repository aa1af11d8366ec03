Survivors of the top's mutant check on the mended RTL (mutants-r4)
==================================================================

The top's mutant check in signoff-r9 caught 26 of 30 mutants and 15 of 20 of the control draw. This
record covers mutants 1, 21, 26 and 29 and control mutants 91 and 94. Mutant 21 is now caught by a
new case in the resets run. The other five change no value at a port in functional operation, by
reading of the RTL, so no case was written for them. The copies of the RTL named below were made
outside the repository, built with the bench and run with the plusargs of the sign-off list.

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
waiting. So a starved invalidation changes no result, which is what the record of mutants-r2
found for the same mutant, with one exception. An age tick needs no search, and the cache is free
for two cycles after it takes one.

The new case ``case_tick_turns``, at the end of the resets run, aims at those two cycles. It
commits an age period of 2^10 and pulses ``rst_n``, so that the sweep and the period start again.
It learns 64 stations of shard 1, two in every five buckets from bucket 380 to 539, which the
sweep passes in the 320 cycles around a period boundary, so that they age out together and a
little faster than cache 1 takes their invalidations. Pipe 1 caches them and a station of shard
2, and queues 24 lookups of that station behind a stopped result port. As the first of the 64
ages out, pipe 0 moves the station, and the result port opens 48 cycles after the move's
notification. Every result of the station from then on must give the new port.

The copy changed only the arbiter at cache 1. The move was notified at cycle 15677 and the tick
was taken at 15900 on both.

=============================================  ============  ==================
Event                                          RTL           Copy
=============================================  ============  ==================
Shard 2's invalidation taken at cache 1        15678         after 16000
Result of the station after the tick (15908)   port 1 (new)  port 65 (old)
Results of the station checked                 46, passed    46, 2 old port
=============================================  ============  ==================

The copy fails the resets run with "pipe 1 lane 0: 05a95b0c1f0133a offered at 15908 gave hit 1
port 65, expected hit 1 port 1", and the model's check of the same lanes fails as well. The case
is aimed by the boundary's place in the sweep after ``rst_n``, which the interface does not give.
If that place moves, the case still checks the 48-cycle rule but may no longer meet a tick.

An earlier draft without the tick, in the aging run, held shard 2's invalidation on the copy from
cycle 21331 to 21487 behind 26 invalidations of shard 1, while cache 1 gave no result, and caught
nothing. It was not committed.

Copies run
----------

=========  ==========================================================  ===========================
Mutant     Change in the copy                                          Sign-off list
=========  ==========================================================  ===========================
21         Bit 1 of the arbiter's next start held at 0, at cache 1's   resets fails, 11 pass
           invalidation port only
26         ``beat`` taken from ``command_valid`` alone                  12 of 12 passed
94         ``attach_held`` without reset, in every cache               12 of 12 passed
=========  ==========================================================  ===========================

Before the new case, the copy of mutant 21 passed all twelve runs. The copies of mutants 26 and 94
passed all twelve runs of the bench before the new case, and its resets and host runs after it.

Left open
---------

Mutant 29 can be seen only by a scan shift simulation, which is not part of the bench. The top's
check also left control mutants 96, 97 and 106 (the flush credit test and the age admission of
shard 2's sweep, and the first-place test of cache 0's ring answers), which this record does not
treat.

Run lengths
-----------

The resets run grows from 16,961 to 21,352 cycles, and the other runs are unchanged. ``make bench``
passes all 13 runs in 66.5 s of simulation on the shared machine, against 63.0 s before.
