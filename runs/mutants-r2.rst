Bench cases for the remaining mutant survivors (mutants-r2)
===========================================================

After ci-r1 the mutant checks left cache mutants 4 and 18 and control mutants 93, 105, 109 and
111, home mutants 15 and 23 and control mutants 92, 93 and 102, and the top's mutants 1, 20, 26 and
29 and control mutants 90, 91, 93 and 102 (signoff-r4). Three cases were added to the bench and
one was reworked (commit ``c1f6e53``). Each was seen to fail on a copy of the RTL with exactly that
one change and to pass on the RTL, and the check's own mutant netlists gave the same verdicts.

Cases
-----

=========================  ==========  ==================================================  ============================
Case                       Run         What it holds                                       Catches
=========================  ==========  ==================================================  ============================
case_answered_in_queue     misses      A source miss of a known station is answered        cache 4
                                       while its beat waits behind a stopped result
                                       port, and a new station's miss takes the freed
                                       miss-CAM entry. The waiting beat must still
                                       report its station known, in every queue place.
case_named_ways            misses      Eight stations fill one set of caches 0 and 1,      cache 109 (control),
                                       each named by a queued hit while a ninth is         top 90 (control)
                                       fetched. The ninth must not be installed, so all
                                       eight still hit within 7 cycles.
case_held_refetch          learn       With installs off, held source hits in both head    cache 93 (control)
                                       slots must report ``moved`` once offered 48 or
                                       more cycles after the move's notification.
=========================  ==========  ==================================================  ============================

The learn run's move bursts now give a moved station a port that differs from the table's as well
as from its own, since an earlier move may have been dropped. Before, the bench could fail on
the RTL when a dropped move left the table at the new port, and that false failure was how the
top's control mutant 107 had been caught. Mutant 107 only changes which bank a shard serves first,
which the interface leaves free.

The bench simulates 208 us in its ten runs, against 201 us before (misses 28 to 33 us, learn 26 to
28 us).

Results
-------

==========  ===============================  ===============================  =====================================
Level       Before (ci-r1, signoff-r4)       After (``--only mutants``)       Survivors after
==========  ===============================  ===============================  =====================================
fdb_cache   28 of 30, 16 of 20               29 of 30, 18 of 20               18; control 105, 111
fdb_home    28 of 30, 17 of 20               28 of 30, 17 of 20               15, 23; control 92, 93, 102
fdb_top     26 of 30, 16 of 20               in signoff-r5                    see signoff-r5
==========  ===============================  ===============================  =====================================

Survivors
---------

These change no value at any port, by reading of the RTL:

- Top 1 clears bit 0 of home's kind ahead of ``kind <= OP_FLUSH``. OP_FLUSH is odd, so no kind
  crosses it when its lowest bit is cleared.
- Top 26 holds the host command unit's ready at 1 in ``command_valid & command_ready``. The ready
  is high in exactly the receive states, which are the only states that read ``beat``.
- Top 91 holds ``attach_held`` of an unused miss-CAM entry after reset. Allocation writes the
  entry's waiter count before it is read.
- Home 23 inverts bit 11 of the flush pointer's reset value. ``flush_start`` loads the pointer
  before any flush reads it, and only flush operations read the way field that it feeds.
- Cache 18 and 105 and home 15 and 92, as argued in signoff-r4.

These change behaviour that the interface leaves free or undefined, so no case written from the
specification can tell them apart:

- Top 20 stalls bit 1 of an invalidate-network arbiter's pointer at cache 1, so shards 2 and 3
  wait behind shards 0 and 1. Cache 1 holds its result port while any invalidation waits, and the
  order of invalidations is free, so the results do not change. A flooding case caught nothing.
- Top 29 holds one clock gate's test_mode input at 0. It shows only when test_mode rises, and the
  interface gives no lookup result in test mode. The set-aside rule of the check covers an input
  that ``[[inserted]]`` holds at 0, which lists ``scan_en`` but not ``test_mode``.
- Top and home control 93 admit an age step while the notification queue is full. The interface
  has no rule for aging while notifications are held back.

Cache control 111 and the top's control 102 need a fill or answer in one exact cycle at one
queue place, and home control 102 needs a write aimed at the fourth entry of a write buffer, which
the bench cannot aim, since the buffer drains whenever its bank is not read. No case reached them.

Weakness found
--------------

Reading home's aging logic for control mutant 93 showed that the owed age steps of a shard
saturate at 15. After a long hold of the notification stream, an entry may then be removed
later than the age limit says. This was found by reading the RTL and was not simulated. The
interface needs a rule for aging while notifications are held before a test can judge it.

Not run
-------

The gate-level and four-state simulations were not run on the new bench in these runs; the
whole runs of signoff-r5 run them.
