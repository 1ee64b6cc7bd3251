Run route_r5
============

A rebuild of every level from a clean build folder on the flow of commit
``bbd9433`` (the same flow as ``route_r4`` for the partitions), followed by
three changes to the clock tree that were read from its databases. The
partitions ran at 4 threads and the top at 8.

What the rebuild gave
---------------------

The search came out exactly as in ``route_r4`` (the flow is deterministic at
a fixed thread count), failing only its port register spread:

    fail port_skew/func/SS/clk: 0.072208 ns (at most 0.04715), res_data[6]$_DFF_P_/CLK at 0.4174, mean 0.3452; 223 of 380 port registers over

The slice did not: its setup at SS was -0.3 ps on one endpoint and three
pins were over the slew limit, where ``route_r4``'s slice passed.

    fail setup/func/SS: -0.000317 ns (at least 0), g_quarter[0].u_quarter.port[0]$_SDFF_PN0_/QN to g_lane[0].u_lane.sample[28]$_DFF_P_/D; 1 of 4863 endpoints miss
    fail slew/func/SS: 3 pins over; worst _30270_/A 0.3575 ns (at most 0.32), _30276_/A 0.3405 ns (at most 0.32)

Both pins are inverters behind ``repair_design``'s wire buffers (BUFx2 on a
long two-pin net). The ECO stage's own extraction read them under the
limit with its 10% margin before its final routing, which took the nets on
a longer path.

Clock estimates in the search
-----------------------------

The search's routed tree (route stage, extracted in a session of our own
at SS) against the estimates that the tree stage balanced with, for every
register's clock pin:

.. list-table::
   :header-rows: 1

   * - estimate
     - mean of extracted minus estimate (ps)
     - spread (sd, ps)
     - x 0 to 40 um
     - x 40 to 80
     - x 80 to 120
     - x 120 to 160
   * - placement, clock wires as M5 (the flow's)
     - +45.3
     - 20.1
     - +48.1
     - +38.5
     - +37.8
     - +97.1
   * - placement, the platform's clock wire
     - +27.5
     - 12.0
     - +6.8
     - +23.6
     - +25.4
     - +57.4
   * - global routes
     - -52.6
     - 8.2
     - -75.3
     - -51.6
     - -48.3
     - -63.7

The east leaves hang on long nets from the tree's third level; one of
them, ``clkbuf_3_7_0_clk``, extracts at 5.1 kohm and 30 fF, half of it
coupling, and its stage reads 131 ps routed against 69 ps estimated. The
placement estimate therefore balances the east too early by about 60 ps,
and the third-quartile lift then put the port registers at the east edge
late. Global routes read every region within about 25 ps of one offset.

The search now keeps its port registers out of the lift and balances them
to the registers' mean on global-route estimates, with step buffers, after
moving the result registers' clock gate two levels up the tree. At the
route stage, extracted, its port registers sat 28 ps before to 12 ps after
the mean (the base read up to 82 ps after). The same balance in the slice
overshot (all port registers after the mean, up to 62 ps): the global
routes of its crowded core moved the registers' mean by up to 22 ps from
one round to the next. The slice keeps the common lift.

The top's tree at the fast corner
---------------------------------

The top's first tree of this run (trunk taps padded with buffers to the
latest tap at SS) read, in one-corner sessions after the tree:

- at FF, 1,240 hold misses on port paths: 512 each into the snapshot
  input's skid and head registers, 96 into ``res_data`` and 93 into the
  result output's skid register. The west region's registers were clocked
  148 to 161 ps after the reference register (``u_snap_in.skid_data_q[100]``
  at 664.4 ps, reference 503.5 ps), though the taps matched at SS.
- The hops over partitions are wire (89 and 100 ps at FF against 101 and
  110 ps at SS), the pads are buffers (about 26 ps at SS, 15 at FF).

With the taps balanced at both corners (a pad either beside the last one or
at the other end of the channel, which brings about 110 um of wire), the
taps sat at 641 to 663 ps at SS and 403 to 431 ps at FF, and the hold
misses at FF fell to 63 (46 into ``res_data``, the reset synchronizers,
``axil_phase`` and ``u_axil_regs``), with the snapshot inputs met. The
top's mean clock arrival at SS rose from 857 to 908 ps.

The flow's sessions also read ``snap_ready`` 554 ps short at SS. That path
starts at ``rst_n``: with ``::repair_reset_hold`` the reset pins count from
the reference register (861 ps), and the ``set_max_delay -ignore_clock_latency``
bound then took that latency as part of the path. Sign-off times the reset
pins from the clock edge, without that latency. The repair sessions now drop
the reset pins' setup side. The flow's setup at global route went from
-416 ps to -64 ps.
