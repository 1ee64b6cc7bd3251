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

The search with its port registers balanced apart
-------------------------------------------------

The search was rebuilt from the tree onwards with the balance (a worktree
checkout of commit ``5dd0d83``, whose search path is that of the current
flow) and signed off with ``--record`` from that checkout, so the lock
comparison was not applicable there:

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - base rebuild
     - port registers balanced
   * - port register spread (ps, limit 47.15)
     - 72.2 (223 of 380 over)
     - 35.7 (clocks pass)
   * - setup (ps)
     - +30.3
     - -8.8 (one endpoint)
   * - hold at FF (ps)
     - +14.0
     - +9.1
   * - slew over 320 ps (pins)
     - 0
     - 4 (worst 332.2 ps)
   * - clock latency, skew (ps)
     -
     - 344.7, 137.4
   * - power, workload at TT (mW)
     - 16.7
     - 16.6

::

    PASS  clocks       10 of 10 items passed, 613 s
    fail setup/func/SS: -0.008821 ns (at least 0), u_output.arrive_beat[0]$_DFF_P_/QN to res_data[30]$_DFF_P_/D; 1 of 9241 endpoints miss, by 0.008821 ns in all
    fail slew/func/SS: 4 pins over; worst _17459_/A2 0.3322 ns (at most 0.32), _17548_/A2 0.3291 ns (at most 0.32)

The result registers are clocked about 70 ps earlier than before, which
takes that time from the paths into them; the ECO stage's repair read
+31.7 ps of setup on the extracted wires before it routed the whole block
again, which left the one path 8.8 ps short. Both partitions' last misses
are of this kind (see the pending rows): the ECO stage's final routing
moves slack and slew after its repair.

The scan shift simulation passes on the netlists of this run's main build
(the base search): slice 49 s, search 52 s, top 130 s, trace and simulation.

The top
-------

The top was rebuilt from the tree onwards with the trunk balanced at both
corners and the reset pins' setup side out of the repair sessions (commit
``9e42406``), on the partitions of this run's main build (the base slice and
search). The flow's setup at global route after repair was -127.8 ps (was
-418.9 ps in the first tree), and its ECO stage put in 432 hold cells, left
one endpoint and split 84 nets for slew (``route_r4``: 1,620 hold cells, 455
endpoints left, and a global route that did not end). Its own extraction
before the final routing read +17.5 ps of setup; after the ECO stage routed
the whole top again, the crowded west region's nets came out longer:

    fail setup/func/SS: -0.21003 ns (at least 0), snap_data[83] to u_snap_in.skid_data_q[83]$_DFF_P_/D; 36 of 13405 endpoints miss, by 0.5073 ns in all
    fail slew/func/SS: 70 pins over; worst wire4707/A 0.5024 ns (at most 0.32), wire12008/A 0.4567 ns (at most 0.32)
    fail hold/func/FF: -0.032981 ns (at least 0), scan_in[0] to u_axil_regs.bvalid_q$_SDFF_PN0_/SI; 13 of 13401 endpoints miss, by 0.07255 ns in all
    fail hold/shift/FF: -0.051672 ns (at least 0), s_axil_bready to u_axil_regs.bvalid_q$_SDFF_PN0_/D; 62 of 13442 endpoints miss, by 1.458 ns in all
    fail port_skew/func/SS/clk: 0.096528 ns (at most 0.04715), u_snap_in.skid_data_q[78]$_DFF_P_/CLK at 0.849, mean 0.7525; 137 of 1175 port registers over

The snapshot path ``snap_data[83]`` runs through two hold cells from the
route stage and two more from the ECO stage (HB3 and HB1 at 231 and 133 ps
behind a 213 ps slew). The west region's port registers are clocked 96 ps
after the mean at SS once routed, where the tree's estimate had them near
it; the top's port registers need the same balance on global routes as the
search's, which is not in this run.

Three earlier misses are closed: equivalence with test mode free (the
divider's gate keeps ``test_mode``), the RTL check (one register per
response, ``recent_q`` packed) and the static IR drop (five feed points
under each pad); the sign-off command reported each pending row as having
nothing under it.

Flat timing across the hierarchy (``FLAT_SIGNOFF_DIR=build/signoff-r5 make
flat_timing``, sign-off's netlists and SPEF of this run):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup endpoints under 0
     - hold WNS (ps)
     - hold endpoints under 0
   * - func SS
     - -278.9
     - 269
     - -33.9
     - 34
   * - func FF
     - +127.1
     - 0
     - -51.8
     - 971
   * - shift SS
     - +5338.3
     - 0
     - -33.9
     - 34
   * - shift FF
     - +5669.9
     - 0
     - -51.8
     - 976

The worst hold path ends inside ``u_slice2`` (``u_control.pending_slot[5]``),
on a path from the top into the partition's input: the partitions' minimum
input budgets are not yet derived from the top's fastest channel paths.

Touchup stage and the partitions' sign-off
------------------------------------------

The last misses of both partitions came from the ECO stage's final routing
of the whole block. A touchup stage (``flow/touchup.tcl``, between the ECO
stage and finish) sizes drivers on the remaining setup and slew misses on
its own extraction, legalizes only the changed cells and routes only their
nets, and every other wire stays as it was. Both partitions were taken
through it and signed off with ``--record`` in a worktree checkout of commit
``c8e452f`` (the slice from this run's ECO database, the search from its
port-balanced build), so the lock comparison was not applicable there:

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - ``bre_slice`` before
     - ``bre_slice`` after
     - ``bre_search`` before
     - ``bre_search`` after
   * - cells sized, buffers added, nets routed
     -
     - 8, 0, 20
     -
     - 8, 1, 18
   * - setup (ps)
     - -0.3
     - +22.2
     - -8.8
     - +31.6
   * - hold at FF (ps)
     - +14.5
     - +14.5
     - +9.1
     - +9.0
   * - slew over 320 ps (pins)
     - 3
     - 0
     - 4
     - 0
   * - port register spread (ps, limit 47.15)
     - 34.8
     - 34.8
     - 35.7
     - 35.8
   * - power, workload at TT (mW)
     - 23.0
     - 23.0
     - 16.6
     - 16.6

::

    SIGNOFF PASS bre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bre_search: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top of this run was built on the main build's partitions, before both
changes, and is not yet rebuilt on the signed-off ones. Revision B of both
partitions was built by the ECO scripts on this run's base databases
(slice +128 cells, search +226; equivalence and frozen pass) but not yet on
the signed-off partitions, and has no full sign-off here.
