Run release_r4: one make signoff from a clean checkout of c39e6c8
==================================================================

``make signoff`` was started on a fresh clone of commit ``c39e6c8`` with an
empty ``build/`` (a folder of its own under ``/var/cache``), at 03:17 in
session 16. ``c39e6c8`` carries the tree-stage and hold-stage changes that
``release_r3``'s top asked for:

- ``port_register_pins`` (one copy, ``flow/groups.tcl``) took an output
  path's first pin, which is the output port, so no register that drives an
  output had ever been a port register in the tree stage or in the top's
  hold clock step. On ``release_r3``'s routed top the list grew from 1,089
  to 1,234 registers, sign-off's own count, with the 128 ``res_data``
  registers among them.
- The top's hold clock step puts step buffers ahead of a clock gate whose
  port register groups all come early.
- The partitions' clock pins at the top each get a drive buffer of their
  own and are aligned in rounds until all five settle within half a pad
  of the top's mean.
- The tree stage is repeatable: the tree builder runs on one thread,
  OpenROAD runs under ``setarch -R``, and the mirroring pass after the tree
  is left out.

Scratch trials ran beside it at 4 threads (named below), which put the
machine at up to 20 threads for about two hours and slowed the run.

The run is not one unbroken ``make signoff``. At 07:17, with both
partitions, both revision-B partitions and the base top's layout and views
built and the partitions signed off, a ``pkill -f`` meant for a scratch
sign-off run matched the text of the target's own recipe shell and stopped
it (``make: *** [Makefile:104: signoff] Terminated``); the top's layout job
ran on to its views. The remaining steps were then run by hand in the same
clone, with the recipe's own commands: ``signoff run signoff/bre_top.toml
-j 4`` from 07:34, ``make revb_final LEVEL=bre_top THREADS=8
PARTITION_THREADS=4`` and then ``signoff run signoff/revb/bre_top.toml -j
8``, and the own checks one by one.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - job
     - ended
     - result
   * - synthesis of both partitions, strip
     - 03:17
     - as in ``release_r3``
   * - ``bre_slice`` layout and views
     - 04:17
     - built
   * - ``bre_search`` layout and views
     - 04:43
     - built
   * - sign-off of both base partitions
     - 05:02 and 05:26
     - ``SIGNOFF FAIL bre_slice (not signed off): 27 passed; failed:
       slack``; ``SIGNOFF FAIL bre_search (not signed off): 25 passed;
       failed: slack, clocks, record``
   * - revision B of both partitions, built and signed off
     - 06:18 and 06:41
     - ``SIGNOFF PASS bre_slice-revb: 29 passed``; ``SIGNOFF FAIL
       bre_search-revb (not signed off): 26 passed; failed: slack, clocks,
       record``
   * - the target's recipe stopped (see above)
     - 07:17
     -
   * - ``bre_top`` layout and views
     - 07:32
     - built
   * - turnaround, four-state, scan shift of the base (by hand)
     - 07:34
     - all pass (turnaround 15 cycles, period 529)
   * - sign-off of ``bre_top`` (by hand)
     - 08:39 (DRC 3,906 s)
     - ``SIGNOFF FAIL bre_top (not signed off): 25 passed; failed: clocks,
       levels, record; open: slack``
   * - revision B's top, built and signed off (by hand)
     - built 08:25, signed off 09:05
     - ``SIGNOFF FAIL bre_top-revb (not signed off): 26 passed; failed:
       clocks, levels, record; open: slack``: the same six inputs' hold,
       the stale pending rows, and levels on the search's revision B; the
       margin input of ``release_r3`` passes (flat setup +4.8 ps)

Repeatability
-------------

The run's slice was built again in a scratch folder from its power-grid
database, under the committed scripts: placement (under ``setarch -R``)
and the tree stage gave byte-identical databases. Four more runs of the
tree stage from one placement (one thread for the tree builder,
address randomization off, no mirroring pass) gave one database; with the
mirroring pass kept, two runs in four differed in one or two mirrored
cells. Placement under ``setarch -R`` differs from placement without it,
so this run's partitions are not ``release_r3``'s.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS (ps)
     - hold (ps)
     - power (mW)
     - port register spread (ps)
   * - ``bre_slice``
     - -1.1
     - +14.0
     - 23.0
     - 33.2
   * - ``bre_search``
     - +42.3
     - -16.5
     - 16.6
     - 48.6
   * - ``bre_slice-revb``
     - +11.8
     - +14.4
     - 23.0
     - 33.1
   * - ``bre_search-revb``
     - +19.8
     - -17.1
     - 16.6
     - 48.9

The slice
~~~~~~~~~

::

    fail setup/func/SS: -0.001069 ns (at least 0), g_lane[0].u_lane.product_im[6]$_DFF_P_/QN
         to g_lane[0].u_lane.accumulator_im[34]$_DFF_P_/D; 1 of 4863 endpoints miss

The touchup stage put a BUFx4 half-way on the flop's output net for slew
(``_28519_/B`` at 328.9 ps; the scan flop is not sized) and then judged
setup with placement estimates on the buffer's two new nets: +21.2 ps.
Routed and extracted, the same stage read -1.07 ps, and did nothing more.
The flop drives 21.7 fF at 281 ps of slew.

Fix (``flow/touchup.tcl``, after this run): when the routed extraction
shows a setup miss or a pin over the slew limit, the touchup runs its slew
and setup rounds a second time on that extraction (margin 5 ps) and routes
again the nets that changed. A size-up is not taken where a load of its
input nets stands within 10% of the slew limit: in the first trial of the
second pass, the slew buffer itself was sized up (BUFx4 to BUFx5, -1.1 to
+12.2 ps at the touchup), and its input net, routed again, took the
flop's other load ``place4337/A`` to 326.5 ps at sign-off (limit 320 ps),
where before and after the size-up the touchup had read it under 304 ps.
With the rule, the second pass sized ``_28531_`` (OR3x1 to OR3x2) instead:
+5.8 ps after routing, no pin over the slew limit, and the sign-off
command gave ``SIGNOFF PASS bre_slice: 28 passed`` on that rebuild
(scratch folder, below).

The search
~~~~~~~~~~

::

    fail hold/func/FF: -0.016468 ns (at least 0), scan_in[4] to part_error$_SDFF_PN0_/SI; 71 of 9241 endpoints miss
    fail port_skew/func/SS/clk: 0.048634 ns (at most 0.04715), input_re[48]$_DFF_P_/CLK at 0.3084, mean 0.3571; 8 of 380 port registers over
    fail hold_slack_ns: -0.016468, recorded as 0.010192 (within 0.0189)
    fail setup_slack_ns: 0.042312, recorded as 0.020353 (within 0.0189)

Hold: the flow read +14.4 ps after its touchup. Its sessions load both
corners, and the SDC's ``at_mean_arrival`` then takes the register nearest
the mean at both corners at once as the reference of the port budgets;
sign-off, one corner at a time, takes the one nearest the fast corner's
mean (``u_header.gen_row[249].header_flag`` at 192.1 ps). The scan inputs'
SI paths end on port registers that the tree stage had lifted to the
mean at SS (``part_error`` at 239.0 ps at FF, behind ``clk_port`` and
``clk_step`` buffers).

Port register spread: eight ``input_re`` registers on the tree builder's
own leaves (``clkbuf_leaf_57`` to ``63``) came 38.6 to 48.6 ps before the
mean on the routed extraction, where the tree stage had balanced the port
registers on global-route estimates. This run's tree stage counted the
search's output registers as port registers for the first time (above).

Record: both slacks moved by more than 2% of the period, the hold miss
above and setup 22 ps better.

Fix (``02b388d``): every level takes the hold stage, which the top alone
had: its clock step on the routed extraction at SS (now adding step
buffers ahead of any clock buffer whose port registers all come early),
then hold read at FF in one-corner sessions per mode and repaired with
delay cells, as sign-off reads it. On this run's search, from its touchup
database in a scratch folder, the step put one BUFx2 ahead of each of the
seven leaves and the repair 119 delay cells on the scan inputs' paths;
the sign-off command then passed slack (36 of 36) and clocks (10 of 10)
on it, and every other item but record (size, equiv and gatesim run again
with the synthesized netlist in place, which the scratch folder had first
left out). Record fails there as it must: setup +42.3 ps and hold +4.8 ps
against the recorded +20.4 and +10.2 ps.

Top
---

The top was built at 8 threads on this run's partition views, and its
sign-off was run by hand from 07:34 (``signoff run signoff/bre_top.toml -j
4``).

Tree stage (placement estimates): each partition pin took a drive buffer
and the rounds settled with the five partitions' registers at +0.1 to
+9.2 ps from the top's mean of 790.0 ps (``release_r3``: +5.1 ps for
``u_slice3`` before the pads moved the mean, +37.0 ps after).

Hold clock step on the routed database: the output stage's gate was found
with its 18 port register groups (the ``res_data`` registers among them)
at -80.8 to -64.8 ps, and took three step buffers ahead of its clock pin:

::

    hold: clock gate _8010_, 18 port register groups at -80.8 to -64.8 ps, 3 step buffers ahead of it

Sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - ``release_r3``
     - ``release_r4``
   * - setup, SS
     - -18.4 ps (``res_ready`` to ``_8010_/ENA``)
     - +4.9 ps (``u_snap_in.skid_valid_q`` to ``head_data_q[501]``)
   * - hold, FF
     - +7.9 ps
     - -2.9 ps (``snap_data[351]`` to ``u_snap_in.skid_data_q[351]``, 6 endpoints)
   * - clocks (port register spread at SS)
     - 79.8 ps, failed
     - every item passed; the only failure is the pending row
       ``bre_top:clocks``, under which nothing fails any more
   * - static IR drop (VDD, VSS)
     - 1.38%
     - 1.38%, 1.26%
   * - levels
     - passed
     - failed: the partitions' runs failed

::

    OPEN  slack        28 of 30 items passed, 242 s
            fail hold/func/FF: -0.002882 ns (at least 0), snap_data[351] to u_snap_in.skid_data_q[351]$_DFF_P_/D; 6 of 13401 endpoints miss, by 0.01078 ns in all
            fail hold/shift/FF: -0.002737 ns (at least 0), snap_data[351] to u_snap_in.skid_data_q[351]$_DFF_P_/D; 6 of 13442 endpoints miss, by 0.009913 ns in all
    FAIL  clocks       13 of 14 items passed, 471 s
            fail pending/*: nothing fails under the pending row bre_top:clocks: remove the row

The hold misses are on snapshot inputs that the hold stage's repair left
because their setup (55 to 59 ps) had no room for a delay cell with the
full 10 ps margin (it asks three times the cell's fast-corner delay plus
10 ps, 61 ps for the smallest). The flow's own lists read the five real
misses among the 13 left at -2.8 to -0.6 ps. Fix (``0142a88``): a real miss that the smallest cell covers takes
that cell alone where setup allows twice its delay (the kit's Liberty
gives HB1xp67 13 ps at FF and 26 ps at SS). A repair step run on this
top's database in a scratch folder put in 316 cells against 311 and left 8
endpoints against 13, with one real miss still among them
(``u_snap_in.skid_data_q[499]``, -0.6 ps in the flow's list, 39.8 ps of
setup); nothing of this was routed or signed off.

::

    FAIL  levels       0 of 2 items passed, 0 s
            fail bre_slice: build/signoff/bre_slice/report.json says FAIL
            fail bre_search: build/signoff/bre_search/report.json says FAIL
    FAIL  record       18 of 19 items passed, 0 s
            fail pending/*: nothing fails under the pending row bre_top:record: remove the row
    SIGNOFF FAIL bre_top (not signed off): 25 passed; failed: clocks, levels, record; open: slack

The clocks and record items fail only on the pending rows that
``release_r3`` left (``bre_top:clocks``, ``bre_top:record``), under which
nothing fails now; both rows are removed. Port register spread at SS:
46.2 ps (limit 47.15 ps), the latest being ``g_bank[3].u_bank/wr_data[462]``
at 793.4 ps against a mean of 747.2 ps; two groups at +43.2 and +46.2 ps
were late after the touchup, and the clock step's pass after it only adds.
DRC passed (3,906 s), LVS, IR drop (1.38%), power 127.3 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - turnaround (by hand)
     - pass: 15 cycles, snapshot period 529 cycles
   * - four-state (by hand)
     - pass at all three levels
   * - scan shift, base (by hand)
     - pass at all three levels
   * - flat timing, base (by hand, 08:23)
     - FAIL in 3 of 4 sessions: setup -1.1 ps (the slice's own miss,
       ``u_slice0``), hold -2.9 ps at FF in function and -2.7 ps in shift
       (the top's own misses); the search's scan-input hold misses do not
       show across the hierarchy, where the top drives those inputs
   * - scan shift, revision B (by hand)
     - pass at all three levels
   * - ``make targets`` (by hand, 08:39, and again at 09:05 once revision
       B's top was signed off)
     - FAIL, 28 of 29 rows: the search's port register skew (48.6 ps); at
       08:39 the revision-B top's cell count could not be read yet. The
       partition clock rows pass: ``u_slice3`` +25.0 ps from the
       top's mean (``release_r3``: +56.0 ps), spread over the partitions'
       registers 32.4 ps (76.2 ps); revision-B cells: slice 128 added,
       search 234, top 17 (``runs/release_r4/targets.txt``)
   * - flat timing of revision B (by hand, 08:36)
     - FAIL in 2 of 4 sessions: setup +4.8 ps, hold -2.9 ps at FF and
       -2.7 ps in shift (the top's own misses)

What was run in scratch folders
-------------------------------

Nothing of this is a clean run; each was started from this run's
databases with the commits named.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the search's hold stage (``02b388d``) from its touchup database, then
       finish, GDS and views; ``signoff run signoff/bre_search.toml``
     - every item passes but record (slack 36 of 36, clocks 10 of 10; size,
       equiv and gatesim passed in a second ``--only`` run once the
       synthesized netlist was in place)
   * - the slice's touchup (``0142a88``) from its ECO database, then the
       hold stage, finish, GDS and views; ``signoff run
       signoff/bre_slice.toml``
     - ``SIGNOFF PASS bre_slice: 28 passed`` (setup +5.8 ps, hold +14.0 ps)
   * - the top's hold repair step (``0142a88``) on its database
     - 316 delay cells against 311, 8 endpoints left against 13, one of
       them a real miss (-0.6 ps); not routed

Next
----

A clean ``make signoff`` of ``0142a88`` or later. The partitions' views
change with their fixes, so the top is built again on them; the records of
all levels are then renewed with ``--record`` once their other items pass.
