Run route_r8: the top's stage order, revision B's top, and why the hold stage missed what sign-off finds
=========================================================================================================

The top was rebuilt from its routed database of ``route_r7`` (the same
tree, placement and routing; ``make final LEVEL=bre_top THREADS=8
PARTITION_THREADS=4 -o top_views``) on the signed-off partitions of
``route_r6``, with the flow of commits ``0701e3b`` and ``d5dce95``. Revision
B's partitions and top were built on it (``make revb_final``). Each level
was signed off with ``--record``.

Changes
-------

``route_r7`` left three kinds of miss at the top, each traced in its record:

- setup -12.2 ps on snapshot endpoints: the hold stage's clock step took
  the snapshot registers 50 to 88 ps earlier after the ECO stage had put
  delay cells in against their late clock;
- hold -35.2 ps in shift on 41 AXI4-Lite endpoints, after a touchup that
  sized input drivers under the function mode only;
- slew on 6 pins of the zoom bus to slices 2 and 3 (320 um from one
  inverter in the channel), which the touchup read inside the limit on
  placement estimates once it had sized the inverter.

The top's stages now run route, hold clock step, ECO, touchup, hold
repair, finish (revision B's top: start, touchup, hold repair, count,
finish). The touchup keeps a sized driver's extracted parasitics; only nets
whose pins changed take estimates. Its first run then stopped on
``EST-0104`` in its third slew round (a size-up left estimated nets stale
ahead of a buffer insertion); a round's buffers now go in ahead of its
size-ups. Revision B's partitions, rebuilt on these scripts (their touchup
and finish stages re-keyed), came out with the same DEF, netlist, views and
abstracts as their signed-off databases (the SPEF differs in its date
line only), and were signed off again.

Stage figures (base top)
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``route_r7``
     - ``route_r8``
   * - hold clock step (slow corner, routed extraction)
     - after the ECO stage: 236 step buffers shed
     - before it: 304 shed, port registers -7.9 to +36.1 ps from the mean
       of 769.1 ps (estimates for the changed nets)
   * - ECO stage hold cells
     - 2,053
     - 2,439 (3 rounds), 27 nets split for slew
   * - touchup
     - 425 cells sized, 3 buffers
     - 163 cells sized, 9 buffers, six slew rounds (56 input pins over
       304 ps at the start; 5 partition input pins left, among them
       ``u_search/cfg_peak_margin[1]`` at 583 ps)
   * - hold stage (after the touchup)
     - 393 endpoints, 399 cells
     - 648 endpoints (307 in function, 344 in shift), 646 cells, 14 left
       for setup (snapshot skid registers, hold -0.9 to -12.2 ps in
       shift, setup slack 44 to 53 ps)

Why the hold stage missed what sign-off found
---------------------------------------------

Sign-off of this top (below) failed hold on 16 endpoints that the hold
stage had not listed: ``axil_rst_n`` to ``u_axil_regs.rst_n_q/D`` -35.4 ps
at FF in shift, and ``scan_in[0]`` to ``u_axil_regs.bvalid_q/SI`` -23.5 ps
at FF in function. The stage's fast-corner sessions were run again on this
run's final database with reports on those pins:

- The sessions read the SDC ahead of the SPEF. The port budgets count from
  the register nearest the mean clock arrival, which the SDC chooses as it
  is read, so the choice was made on unwired clocks:
  ``g_bank[3].u_bank/wr_data[105]``, whose wired clock reached the input
  delay at 489.4 ps, where sign-off chose ``u_snap_in.skid_data_q[190]``
  at 454.1 ps. Every input path read 35 ps of hold too much (``bvalid_q/SI``
  +11.7 ps in the session, -23.5 ps at sign-off).
- With the SDC after the SPEF, function mode matched sign-off (same
  reference register, -23.55 ps), but shift mode still had no check at
  ``rst_n_q/D`` ("No paths found"). Sign-off's copies of the kit's
  sequential libraries lack one condition: the clock gates' falling arc
  from CLK to GCLK, ``when : "(ENA) + (!ENA * SE)"``, is taken off (its
  rising arc, power and pulse-width groups keep theirs). On the kit's
  libraries the session timed no check at the AXI4-Lite registers' data
  pins in shift.
- With both changes (commit ``bd0849c``: ``flow/hold_lib.py`` writes the
  libraries, and fails on one without the arc), the sessions list the same
  worst endpoints, slacks and reference registers as sign-off: shift
  -35.43 ps at ``rst_n_q/D`` (sign-off -35.434), function -23.55 ps at
  ``bvalid_q/SI`` (sign-off -23.545).

The tree, routing, ECO and touchup sessions also read their SDC ahead of
their extraction; their two-corner repair is not compared with sign-off
here, and that order is left as it is.

Revision B's top
----------------

``make revb_final LEVEL=bre_top`` ran for the first time: start database
from this run's final top with the partitions' revision-B views, touchup (6
cells sized, 6 buffers), hold repair (94 endpoints under the 10 ps margin,
71 delay cells, 23 left for setup), cell count and finish. Cells added,
removed, moved or resized against the base: 83 (77 added, 6 moved or
resized; limit 100).

``signoff run signoff/revb/bre_top.toml -j 3 --record``:

::

    FAIL  frozen       5 of 6 items passed
            fail placement: 3 changes: _5645_ (was 4.266 41.85 MX, is 4.212 41.85 MX), g_scan[3].g_bit[5].u_gate.u_and (was 487.728 52.11 MX, is 487.728 52.38 R0), g_scan[4].g_bit[4].u_gate.u_and (was 495.72 54.81 MX, is 491.562 54.0 R0)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,cases=revb_cases: fails from seed1, seed2, ones: %Error: bre_search_peaks.sv:144: Assertion failed in bre_tb.dut.u_u_search.u_peaks: peak rule compare still running at beam 16, zoom 1
    OPEN  slack        hold -35.6 ps at FF in shift, -23.7 ps in function (the base's endpoints)
    FAIL  clocks       port_skew/func/SS/clk: 0.055996 ns (the base's two snapshot registers)
    FAIL  electrical   only the pending row bre_top:electrical (removed)
    PASS  drc          3 of 3 items passed, 4766 s
    SIGNOFF FAIL bre_top-revb (not signed off): 25 passed; failed: gatesim, frozen, clocks, electrical; open: slack; not applicable: antenna, rebuilt, faults, record

Equivalence, LVS, DRC, IR drop and power (127.4 mW) pass. The frozen
placement check found three cells that the touchup moved or turned when it
legalized its size-ups. Every gate-level run stops at 0 or 1 ns, at the first clock edges, on the
peak rule's assertion (beam 16, 21 or 31 by the initial-value draw), where the
search's own gate-level runs and the top's RTL benches pass; the likely
cause, not yet checked in a waveform, is that the search's reset comes from
the top's synchronizer, whose flops start at the drawn values, while the
assertion is guarded by ``rst_n`` alone.

Sign-off
--------

``signoff run signoff/bre_top.toml -j 3 --record`` on this top:

::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row bre_top:electrical: remove the row
    OPEN  slack        25 of 30 items passed
            fail hold/func/FF: -0.023545 ns (at least 0), scan_in[0] to u_axil_regs.bvalid_q$_SDFF_PN0_/SI; 1 of 13401 endpoints miss
            fail hold/shift/FF: -0.035434 ns (at least 0), axil_rst_n to u_axil_regs.rst_n_q$_DFF_P_/D; 15 of 13442 endpoints miss
            (also hold/func/TT -20.2 ps, hold/shift/SS -26.4 ps, hold/shift/TT -34.4 ps, on the same endpoints)
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk: 0.055933 ns (at most 0.04715), u_snap_in.skid_data_q[10]$_DFF_P_/CLK at 0.6916, mean 0.7475; 2 of 1175 port registers over
    PASS  drc          3 of 3 items passed, 4727 s (224 of 1,120 windows)
    SIGNOFF FAIL bre_top (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every electrical item passes: the check failed on the pending row written
for ``route_r7``'s slew misses, which is now removed. Setup passes at every
corner in both modes (+23.2 ps). LVS, equivalence, RTL check, gate-level
runs, mutants, IR drop (1.39% on VDD) and power (127.2 mW on the workload at
TT, 108.6 mW of it in the partitions) pass; the figures are in
``runs/signoff.csv``. The port registers' spread passed in ``route_r7``
(40.8 ps); here the clock step ran ahead of the ECO stage on late arrivals
(see the trial below).

Revision B's partitions, rebuilt as above, were signed off again with
``--record``: ``SIGNOFF PASS bre_slice-revb: 29 passed`` and ``SIGNOFF PASS
bre_search-revb: 29 passed``, with the same figures as in ``route_r6``.

Own checks
----------

- ``make scan_shift``: every chain of all three levels traced and shifted
  (top 96 s).
- ``make flat_timing`` (sign-off's netlists and SPEF of ``route_r6``'s
  partitions and this top): setup passes in every session (+16.8 ps at SS
  in function; ``route_r7`` read -105.0 ps into ``u_search/peak_margin``);
  hold fails at the top's AXI4-Lite endpoints as at the top's sign-off
  (-29.0 ps at FF in function at ``bvalid_q/SI``, -42.7 ps at SS in shift at
  ``rst_n_q/D``).
- ``make targets``: 25 of 28 rows pass. Misses: ``u_slice3``'s clock pin
  +49.8 ps from the top's mean (limit 47.2 ps), the partition-pin spread
  row (106.8 ps) and the top's port register spread (55.9 ps at SS).
  Revision B's top counts 80 cells added or moved (77 added, 3 moved; 6
  resized), limit 100.
- ``make handoff_level`` for both revisions of every level: every view
  written (``build/handoff``, not committed).

Hold stage trials on this run's touchup (``route_r9``, ``route_r9c``)
---------------------------------------------------------------------

The hold stage of commit ``bd0849c`` (SDC after the SPEF, sign-off's
reading of the clock gates' arc) was run in a scratch folder on this run's
touchup database, through the stage's own make rule with the scratch
folder as ``BUILD_DIR``, then finish and GDS, and judged by the sign-off
command's timing checks (``--only
slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions,placement,routing``,
on a copy of ``signoff/bre_top.toml`` whose ``odb`` and ``gds`` name the
scratch files; the locked limits are the same). The stage listed 308
endpoints under its 10 ps margin in function and 358 in shift, and put in
369 delay cells with none left for setup (``route_r8``'s stage: 646 cells,
14 left). Sign-off:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk: 0.056043 ns (at most 0.04715), u_snap_in.skid_data_q[10]$_DFF_P_/CLK at 0.6913, mean 0.7474; 2 of 1175 port registers over
    figures: ... setup_slack_ns=0.026497 hold_slack_ns=0.008741 ...

Setup (+26.5 ps) and hold (+8.7 ps) pass in both modes at every corner.
The two snapshot registers 56 ps before the mean are the same as in
``route_r8``'s sign-off. The clock step had measured each port register's
late arrival against the mean, which the SDC helper takes over arrivals
midway between early and late: at SS a register read about 36 ps later than
sign-off reads it, so the step shed 304 step buffers ahead of the ECO stage
and left these registers early. A second trial (``route_r9c``) ran the
stage with two more changes: the step measures mid arrivals (its mean,
747.4 ps, then equals sign-off's 0.7475 ns), and it runs once more on the
touchup's database, adding step buffers ahead of early groups only
(shedding them there would take setup from paths that the touchup has
closed). That pass added 4 step buffers (``clk_early_45611`` at -56.0 ps
took two), and the repair then put in 369 delay cells as before. Sign-off,
as above:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       13 of 13 items passed
    PASS  parasitics, corners, routing, constrained, exceptions, sdc, placement
    figures: ... setup_slack_ns=0.02647 hold_slack_ns=0.008547 ...
    SIGNOFF PARTIAL bre_top_trial (not signed off): 10 passed; not run: lock, design, ...

This database is a trial: its DRC, LVS, equivalence and the function checks
were not run, and a build of the committed flow would not give it, since
the first clock step (before the ECO stage) now measures mid arrivals too
and sheds fewer buffers. The next run rebuilds the top from its routing
stage on this flow and signs it off in full.
