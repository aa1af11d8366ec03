Function checks with mutants at every level (function-r1)
=========================================================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 4`` was run at each level on
commit 7ad5b4c, whose testbench adds checks aimed at the survivors of a first run on commit
4370a09. Each partition is tested where it stands in the top, so the three benches are the same
and the draws differ by the modules of each level.

=========  =====================  ==========================  ==========================
Level      lock, design, bench    Mutants, all (85% needed)   Control logic (70% needed)
=========  =====================  ==========================  ==========================
fdb_cache  pass                   24 of 30 (23 on 4370a09)    passing
fdb_home   pass                   20 of 30, 1 proved equal    passing
fdb_top    pass                   19 of 30                    12 of 20
=========  =====================  ==========================  ==========================

The bench's ten runs pass, with the workload at 8,000 packets per kcycle and a hit latency of 7
cycles. The new idle-counter check (every status counter must hold still over four reads with no
traffic) caught the cache's counter mutant, the one gain between the two commits. The top's
figures are the same on both commits, and its check took about 50 minutes.

::

    OPEN  mutants      1 of 2 items passed, 830 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    OPEN  mutants      1 of 2 items passed, 868 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

The survivors and what would catch them:

- Cache: the miss CAM's lane matching and a tag-compare bit (repeat misses merged or not, which
  changes only the number of requests), the table's seen bits (refresh timing, which the
  specification leaves loose), the install's victim set and offset (the workload's no-miss check
  does not see them), and the queue's way naming and learned flags (a queued beat converted by an
  invalidation with an exact moved and eviction check, not built yet).
- Home: aging and expiry sharing, delete and flush sharer handling, the invalidation queue's
  error-set pick, write-buffer forwarding and draining, one clock gate's clock inverted, and the
  ring node's counter high-byte capture. Most need precise collision timing or back-pressure on
  the invalidate network, which no run applies yet.

Each survivor stands for a test to write; the design and the draw are left as they are. The
figures are listed in ``signoff/pending``.
