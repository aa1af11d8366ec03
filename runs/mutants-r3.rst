Bench cases for the survivors on the mended RTL (mutants-r3)
============================================================

The mutant check on the mended RTL left cache mutants 15, 19 and 20 and control mutants 105 and
111, and home mutants 15 and 25 and control mutants 93, 94, 97 and 103. The check mutates the
netlist as synthesis writes it, so a mutant changes one cell, which in a loop or an instance
array is one ring place, one lane or one shard. Each case below was therefore shown on copies of
the RTL with the change confined to one place or one shard, outside the repository, built with
the bench and run with the plusargs of the sign-off list. Each copy failed and the RTL passed.

Cases
-----

======================  ===========  =========================================================  ==========================
Case                    Run          What it holds                                              Catches
======================  ===========  =========================================================  ==========================
case_answered_learners  learn        Thirty beats learn two stations of one cache set each      cache 15
                                     while cache 0's result port is stopped, one beat in every
                                     place of the ring. Their set is then invalidated, and
                                     every learning lane must still report src_known 0.
case_moved_in_queue     learn        With the notification stream held, thirty beats whose      cache control 111
                                     moves are dropped take their answers in every ring place,
                                     in each packet. After the stations move to the lanes'
                                     ports and the set is invalidated, each lane must still
                                     report moved 1.
case_aging_held         aging        Once per shard, two age-outs fill the shard's queue while  home control 94
                                     the stream is held. The age timer must stop, so a station
                                     of the next shard learned a period later must stay.
early rounds            flush_moves  Three times during a flush, one station of every shard is  home control 97, in two
                                     moved while pipes 1 to 3 look up only those four.          of four shards
======================  ===========  =========================================================  ==========================

The failing messages, one copy each:

- Cache 15 at ring place 23 of lane 3: "beat 5 packet 1: station 05aa4acbd763dfe learned by its
  own held lane gave src_known 1 moved 0, expected 0 0". At place 5 of lane 1, beat 17 failed.
- Cache control 111 at place 17 of lane 3: "beat 29 packet 1: station 05af29bfd041021 gave
  src_known 1 moved 0 after its lane reported a move, expected 1 1". At place 2 of lane 1, beat
  14 failed, and with the change at every place all 30 lanes of the first round.
- Home control 94 in shard 0: "station 05ada4c3400ad3f was removed 3113 cycles after its learn
  although age-outs filling shard 0's queue had stopped the age timer". Shards 1, 2 and 3 failed
  alike, each in its own window.
- Home control 97 in shard 0: "pipe 0 lane 0: station 05ae752c5524bc3 from port 250 accepted at
  13026, 49 cycles after its move notification, reported moved". Shard 1 failed alike.

The copy of control 111 keeps a ring lane's moved flag only when an answer and a conversion meet,
which is how the survivor's place, the constant of the conversion test in the logic of
``u_queue.moved``, reads in the netlist. Copies that instead clear the conversion's learned bit,
set the converted mode to entry or invert the exact test were written but not run against the new
case.

Home control 97 remains weak. With one shard's flush no longer paced, that shard's invalidation
queue still holds only about four entries, because every flush step in flight is counted
against its room. A move's invalidation then reaches the caches about 45 to 52 cycles after its
notification, just past the 48 cycles that the interface allows a result, so a case catches it
only when a lookup falls in those few cycles. The copies for shards 2 and 3 passed.

Survivors that change no port
-----------------------------

These change no value at any port, by reading of the RTL, and copies of them passed all twelve
runs of the sign-off list:

- Cache 19 holds bit 1 of a ring beat's learned bits at 1 where an answer sets moved. A source lane
  waits on a miss-CAM entry only after it allocated one or joined a pending source entry, and both
  mark it learned. A lane that joined a found entry waits on no fill, so no answer reaches it.
- Cache 20 drops the old unknown flag where an answer sets it. An answer reaches only a lane in
  entry mode, and a ring lane leaves entry mode at its first answer and is written again only by
  a new beat, which clears the flag. So the flag is always clear when an answer arrives.
- Cache control 105 captures a lane's low SRAM half in the cycle after a write. That capture
  lands in a compare slot whose owner is none, and the next read either reads both halves again
  or, for an install, uses only the high half.
- Home 25 inverts bit 11 of the flush pointer's reset value. Outside a flush the pointer feeds only
  the way field of age, expiry and tick operations, which no unit reads, and a flush starts by
  loading it with 0.
- Home 15 inverts the clock of one clock gate of a fill queue row, so the row loads on the falling
  edge with the data that it would load on the next rising one. Only the head row is read, and
  the row being written is the head only while the queue is empty, when the port register may
  take it but marks it not valid. The copy changed row 3 of every shard's fill queue.
- Home control 93 holds ``kind == OP_INSERT`` at 0 in shard 3's sweep admission. The sweep issues
  age, expiry, tick, flush and set invalidation operations only, so the compare is always 0.

Left open
---------

Home control 103 holds one buffer entry's drain condition at 0, so that entry keeps its word
forever and the buffer works with three entries. Reads are served from the buffer, so only
admission slows, and an injected error on that entry never reaches the SRAM. No case aims a write
at one particular entry of one bank's buffer with an injection armed. A copy of the RTL in which
inserts no longer count as invalidating, everywhere rather than only in the sweep, also passed
the host run, so no bench case fills a shard's invalidation queue while a host command waits.

Run lengths
-----------

The learn run grows from 28,861 to 42,735 cycles and the aging run from 18,398 to 36,571. The
flush_moves run goes from 27,121 to 27,277 cycles, and the other runs are unchanged. ``make bench``
passes all 13 runs in 61.8 s of simulation on the shared machine, against 60.3 s before.
