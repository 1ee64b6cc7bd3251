route_r2: second pass of the partitions, first routed top
=========================================================

Both partitions were rebuilt from synthesis with the slice's assertions armed
at reset (the frozen RTL, commit ``caa1a64``), a clock tree balanced after the
tree builder, an ECO stage on the extracted wires, and a second abstract for
the top's flow. The top was taken through placement, its new trunk and
routing in a trial on earlier partition views. Flow and
figures are from the commit that adds this record, except that the ECO stage
of this build predates the fix noted under What is open; sign-off figures are
the command's own.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bre_slice``
     - ``bre_search``
   * - die (um)
     - 134.784 x 133.920
     - 150.336 x 133.920
   * - utilization (cells and SRAMs over core)
     - 50.8%
     - 49.1%
   * - placed cells (taps and fill left out)
     - 21,703
     - 21,750
   * - setup slack at SS, function mode
     - +8.5 ps
     - -5.7 ps (1 endpoint)
   * - hold slack, worst corner
     - -19.2 ps at TT (1 scan-in pin)
     - -4.5 ps at FF (2 endpoints at the input ``part1_zoom``)
   * - clock latency at SS, skew
     - 371 ps, 59 ps
     - 350 ps, 69 ps
   * - port register spread (limit 47 ps)
     - 29.5 ps
     - 43.7 ps
   * - clock pin slew at TT (limit 60 ps)
     - 56.9 ps
     - 28.9 ps
   * - pins over the slew limit at SS (320 ps)
     - 12 (worst 447.8 ps)
     - 9 (worst 411 ps)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - static IR drop (limit 1%)
     - 1.36% (VSS)
     - 0.66%
   * - power at TT (workload)
     - 23.3 mW
     - 16.6 mW
   * - sign-off
     - 23 checks pass; open: slack, electrical, IR
     - 23 checks pass; open: slack, electrical

Both runs ended SIGNOFF FAIL as run, because the pending list still had rows
for checks that now pass (the clocks of both and the search's gate-level
runs); those rows are removed, which leaves both OPEN. ``runs/signoff.csv``
holds both runs' figures (``signoff run --record``).

The top's trial (scratch build on earlier partition views, 3 threads) went
through placement, the new trunk, global routing with no overflow and
detailed routing to 0 violations, at -96.6 ps setup and +10.1 ps hold on the
global routes after repair. It was not taken through the ECO stage, GDS or
sign-off, and its figures do not stand for a build from the repository.

Top: global routing over the partitions
---------------------------------------

The top's global route never converged in ``route_r1`` (13,037 overflows
after three rounds on that run's tree, all of them horizontal, and still
removing overflow after 28 rounds). Over a partition the top has M6 and M7
alone, and the router's own resource table showed M6 at half its tracks
before any adjustment::

   Layer     Direction    Resources     Resources    Reduction (%)
   M6         Horizontal    1341027       1047240          21.91%
   M7         Vertical      2551056       2249627          11.82%

With the five partitions taken out of a copy of the database, M6 had
2,693,619. OpenROAD's global router halves a layer's capacity in every gcell
where a macro's abstract obstructs the layer below (its transition-layer
rule for wide vias), and the partitions' abstracts obstruct M5 in full. The
flow now writes a second abstract of each partition for the top's own use,
without the M5 obstruction, and the top blocks M5 over each partition with a
routing obstruction of its own, which that rule does not count. On
``route_r1``'s tree this gave::

   M6             2374380        786012           33.10%     0 /  0 /  0
   Total          5859599        992748           16.94%     0 /  0 /  0

that is no overflow at all. The hand-off abstract and sign-off keep the full
obstruction; the top's obstructions are removed before its final database
and DEF are written.

Clock trees
-----------

In ``route_r1`` the slice's port registers spread 139 ps from their mean at
SS (limit 47 ps, 5% of the period). The arrivals after the tree stage, read
by a scratch script at SS, showed where::

   behind clock gates, port registers   536   329 to 397 ps
   behind clock gates, others          1464   291 to 351 ps
   free, port registers                 119   173 to 266 ps
   free, others                          38   176 to 197 ps

The tree builder's ``-balance_levels`` left the same split (333 to 403 ps
against 174 to 269 ps). After the tree, each group of sinks that is clocked
more than 10 ps before the third quartile of all arrivals now gets a local
buffer and then one buffer ahead of it a round. A group more than 50 um from
its driver gets its buffer half-way: one placed beside two registers 90 um
from the tree's buffer saw 395 ps of slew at sign-off in an earlier build of
this run. An SRAM's clock pin gets a buffer of its own and no step buffers:
pulled up to the registers, the slice's SRAM write data missed hold by up to
54 ps once extracted, since the SRAM needs 50 ps of hold. Sink clusters are
16 within 30 um (a leaf with 17 sinks over 43 um gave 79 ps of clock slew at
TT, limit 60).

The top's trunk now starts from a root buffer in the channel west of the
search and runs both ways. As a chain from the west it clocked the east
region about 470 ps after the west one. A hop over a partition is mostly
wire (85 ps at FF in a trial), so each tap gets pad buffers, measured, until
it is within 13 ps of the latest tap: the taps came out at 590 to 604 ps at
SS in the trial, and the top's sinks at 730 to 763 ps after balancing.

With both corners loaded, the divided AXI4-Lite clock takes the slow corner's
latency up to its divider at the fast corner too, and the trial showed hold
misses of up to 243 ps between ``clk`` and ``axil_clk`` that the fast corner
alone does not have. The flow's repair sessions at the top leave hold between
those two clocks alone; sign-off and ``scripts/flat_timing.tcl`` time them
one corner at a time.

Routing repair and ECO
----------------------

Incremental global routing stopped the search in its first repair round
(``GRT-0228``, an edge's usage counted below zero), so repair after global
routing reads the global routes' parasitics and the router then runs again
in full.

Hold repair on extracted parasitics legalized after every buffer, one a
minute on the slice with 783 endpoints to go. The ECO stage
(``flow/eco.tcl``) therefore extracts the routed database, runs electrical
and setup repair, and gives each endpoint under 8 ps of hold at the fast
corner a delay cell of its own (the smallest of ``HB1xp67`` to ``HB4xp67``
that covers its miss, one a round, where setup has room), then routes the
whole partition again. With the database's route guides left in place, the
first inserted buffer crashed the session in the global router, so wires and
guides are removed first.

Search flag column
------------------

The kept flag buffer drove all 256 flag rows (2.44 ns of slew in
``route_r1``), since repair leaves a net that a tie holds constant alone.
Placement now splits the rows into groups of at most 16, each behind a
``BUFx4``, with a ``BUFx12f`` beside the kept buffer driving those.

What is open
------------

* The top: built only in the trial above. Its build on these partitions is
  next, then its ECO stage, GDS, views and the whole sign-off, flat timing and
  the full-chain scan shift.
* The slice's one hold miss (-19.2 ps at a scan-in pin) and the search's
  setup (-5.7 ps) and hold (-4.5 ps) misses. The ECO stage of this build
  passed ``-slack_max`` to the timer in seconds, where it takes ps, so it saw
  only endpoints already below zero (slice: one hold cell). The committed
  ``eco.tcl`` is corrected (a trial on the slice then found 105 endpoints
  under 15 ps and ended at +10.4 ps hold before routing again); the
  partitions need that build.
* The ECO stage routes the whole partition again, which moved the slice's
  worst setup and hold by 19 and 11 ps; its margins are 20 ps and 15 ps for
  that reason. An incremental route of only the changed nets would keep the
  rest, but the incremental global route did not end in a trial.
* Slew over 320 ps on 12 (slice) and 9 (search) pins after the second
  routing; the ECO's electrical repair ran before it.
* The slice's static drop on VSS is 1.36% (limit 1%) at a clock buffer, up
  from 0.55% in ``route_r1``; the step buffers of each balanced group stand
  together at its local buffer, which may gather current there. Not yet
  checked.
* Clock buffers: 752 in the slice and 1,803 in the search (of them the local
  and step buffers of the balance), which adds clock power (1.8 and 2.8 mW).
