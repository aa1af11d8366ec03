Survivors of the mutant checks of signoff-r11, by reading (mutants-r5)
======================================================================

The mutant checks of signoff-r11 left 17 survivors: five in the cache (the same five in rev B's
cache, which shares its netlist), four in home and eight in the top's draw over the whole block.
Every level met its bars. Each survivor was read against the RTL, the testbench and the check's
own mutant netlists in signoff-r11's build, which name the loop cell that each mutant hit. Nothing
below was simulated, and no case has been written yet: the bench is part of the commit that
signoff-r12 is judging, so the cases wait until that run has ended.

Verdicts
--------

==============  ======  ===============================  ================================================
Survivor        Level   Verdict                          Case that would catch it
==============  ======  ===============================  ================================================
15              cache   equivalent                       none: the side queue's count, held to 20 by
                                                         admission, never reaches the 30 that sets bit 5
20              cache   equivalent                       none: ring place 22, lane 1 is never answered
                                                         while its ``learned`` bit is 0
22              cache   observable                       refresh after an install over a refreshed way in
                                                         cache 0, set 29, where the install clears
                                                         ``seen`` of set 31 instead
control 105     cache   equivalent                       none: the extra capture lands in a slot that
                                                         nothing reads
control 111     cache   observable                       answered learners converted in the cycle after a
                                                         moved fill, ring place 9, lane 1 (timing not
                                                         settled)
15              home    equivalent                       none: the fill queue is never full at a push
25              home    equivalent                       none
control 93      home    equivalent                       none
control 103     home    observable                       fill shard 3's write buffer of bank 1, then
                                                         inject an error into each word of that bucket;
                                                         an injection held in entry 3 is lost
1               top     equivalent                       none: bit 0 takes no part in ``kind <= OP_FLUSH``
6               top     observable                       look up every flushed station after the flush's
                                                         reply in the flush_moves run
26              top     equivalent                       none
29              top     equivalent under the interface   none: ``test_mode`` is 0 in operation
control 91      top     equivalent                       none
control 94      top     equivalent                       none
control 96      top     observable (margin not settled)  moves of shard 2 stations during its set
                                                         invalidation phase, held to the 48-cycle rule
control 106     top     observable (timing not settled)  an answer in the cycle that ring place 18's beat
                                                         moves to a head slot, twice in one bank
==============  ======  ===============================  ================================================

Notes
-----

- The aging run's case for a refresh after an install aims at cache 3, set 44, and its per-set
  section tests the refresh mark of set 29 through pipe 3, so cache 0's install clear of set 29 is
  never exercised (cache 22).
- mutants-r3 said that home's control mutant 103 only slows admission. An injection that lands in
  the stuck entry is applied only when the entry drains, so it is lost, and the mutant is
  observable.
- The copy of the RTL tried for the cache's control mutant 111 in mutants-r3 did not match the
  netlist: the fault acts on every conversion, not only when an answer arrives in the same cycle.
- For control mutants 96, 106 and 111 the reading did not settle the cycle offsets, so their cases
  must sweep a delay; for 103 it did not settle whether bank 1 can be kept busy in every cycle at
  ``MCAM_ENTRIES`` 8.
