revb r15: rev B's cache request inputs at 62%
=============================================

Sign-off of ``fdb_cache_revb`` failed its constraint check (``sdc``) on the 234 pipe request
inputs of commit ``af1fa3e``: the configuration holds them to 62% of the period, derived from rev
B's top, and the constraints gave 61%::

    fdb_cache_revb:sdc:input_delay/func: pipe_req_da[0], pipe_req_da[10], pipe_req_da[11] and
    231 more: [-0.02, 0.5807] ns against the mean clock arrival at SS (min at most 0, max at
    least 0.59024)

Rev B's top leaves 55% outside the block, and its buffer beside each pipe pin with the wire
across the north margin takes about 45 ps at the slow corner, 59.7% in all; the configuration
keeps 62%. The constraints had been set to 61% when the ECO on fdb_cache-r25 left
``pipe_req_sa[8]`` 0.9 ps short at 62% (revb-r10).

Change
------

``constraints/fdb_cache_revb.func.sdc`` takes the request inputs (``pipe_req_valid``,
``pipe_req_vlan``, ``pipe_req_da``, ``pipe_req_sa``, ``pipe_req_port``) at 62% and
``pipe_rsp_ready`` at 61%, which is above the 58% that the configuration asks of that input.
The earliest input stays at -20 ps, and the ECO's hold repair at -30 ps. Nothing else in the
flow changed.

Results
-------

The main checkout's build was emptied and rebuilt from synthesis, with the same figures as
fdb_cache-r28, fdb_home-r28 and fdb_top-r37 (cache +4.9 / +10.0 ps, home +6.6 / +7.2 ps, top
+11.0 / +11.9 ps after the finishing stage). Flow figures of the ECO, slow corner setup and fast
corner hold on extracted wires, against revb-r14 at 61%:

==============  ==================  ==================  =================================
Level           revb-r14 (61%)      revb-r15 (62%)      Cells changed in revb-r15
==============  ==================  ==================  =================================
fdb_cache       +4.1 / +10.0 ps     +4.0 / +10.0 ps     1,197 of 79,574 (1.50%): 495 added,
                                                        690 removed, 12 resized
fdb_top         +8.6 / +11.9 ps     +13.9 / +11.9 ps    806 of 31,176 (2.59%): 2 added,
                                                        804 moved
==============  ==================  ==================  =================================

The ECO took 846 hold buffers off, 840 on the 234 request inputs and 6 on the three
``pipe_rsp_ready`` paths short of that input's budget, and made 12 cells on those paths SLVT.
Hold then read -61.4 ps, and its repair on the edited nets brought it back to +10.0 ps with
setup at +4.0 ps. Its five worst paths through the edited nets start at ``pipe_rsp_ready``, at
+21.9 to +29.9 ps.

The project's own checks on this build:

- ``make flat-timing-revb``: slow func setup +10.5 ps, hold +26.2 ps; fast func hold +7.2 ps;
  shift passes at both corners (revb-r14: +5.5 ps setup, +7.2 ps hold).
- ``make check-revb-budgets``: PASS, the pipe ports at 55%, the host streams at 50%, the ring at
  45%.
- ``make clock-compare``: PASS, every clock tree cell of the three levels kept, insertion and
  skew within the limits at both corners.
- ``signoff run signoff/fdb_cache_revb.toml --only sdc``: 21 of 21 items passed, a partial run
  and no sign-off.

Sign-off from a clean checkout of the commit with this change is run signoff-r14.
