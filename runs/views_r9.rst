Run views_r9: the partitions' timing views measured again on route_r9's databases
================================================================================

Flat timing of ``route_r9`` failed where the top's own sign-off passed: hold
-0.2 ps at FF on the beat bus into ``u_slice1``, and in revision B setup
-111.4 ps into the search's ``peak_margin`` register from the top's
AXI4-Lite register. Both paths end inside a partition, so the top reads them
through the partition's timing view. This run finds why the views read them
short, changes how the views are written (``flow/views.tcl``), and re-times
both tops of ``route_r9`` on views written the new way from the same
databases. No layout was rebuilt. Session 12.

Cause
-----

The search's revision-B view gives ``cfg_peak_margin[1]`` a setup of
108.9 ps (falling data). At the top the pin sees a 256 ps transition (a
``BUFx4`` that the touchup put on 42 fF of wire), and the first cell behind
the pin is a hold delay cell, ``hold7969`` (``HB4xp67``), whose delay grows
from 119 ps to about 200 ps at that slew. Read flat, the same check comes to
about 225 ps:

.. code-block:: text

   flat, func SS   touchup_slew14401/Y (BUFx4)        152.9  1120.7 v
                   u_search/hold7969/Y (HB4xp67)       277.4  1398.1 v
                   u_search/revb_cell_412/Y (OA211x2)   68.8  1466.9 v
                   ...                                      -111.4 slack
   top, func SS    u_search/cfg_peak_margin[1]          75.0  1195.7 v
                   library setup time                 -108.9  1200.5
                                                               4.9 slack

``write_timing_model`` writes each input's setup and hold as one scalar,
read at the transition that the view session gives the pin (the SDC's
``BUFx2`` driver, about 6 to 12 ps), and it leaves the SDC's derates out of
the path delays (a known limit of the command; OpenROAD issue 4359,
"write_timing_model doesn't consider set_timing_derate"). With the derates
left in, the hold of the search's ``cmd_valid`` at FF comes to 97.8 ps
against the model's 83.4 ps.

Fix
---

The views session now writes the model at an input transition of 10 ps, with
no driver on any input (both SDC files skip the driver when
``::writing_views`` is set), then measures every data input's setup and
hold again from its worst register paths, derated as in the SDC, at 10, 40,
80, 160 and 320 ps of input transition. Each check is written as a table
over ``constrained_pin_transition``. The view takes the kit's 320 ps as its
transition limit (``default_max_transition``), so the top's repair and
sign-off now check the partitions' pins too. The session measures the checks
once more without derates at 10 ps and stops when one differs from the
model's scalar by more than 0.5 ps; with the derates left in on purpose, it
stopped on the search's ``cmd_valid`` as above.

Change of the checks, new view less old view at the model's transition
(10 ps) and at 160 ps, over every data input (ps):

.. list-table::
   :header-rows: 1

   * - view
     - setup at 10 ps
     - setup at 160 ps
     - hold at 10 ps
   * - slice, slow
     - +5.6 to +27.3
     - +54.7 to +81.9
     - +22.3 to +35.7
   * - slice, fast
     - +8.0 to +20.1
     - +31.0 to +62.8
     - +12.3 to +18.5
   * - search, slow
     - +7.7 to +51.1
     - +52.8 to +94.1
     - +9.9 to +37.6
   * - search, fast
     - +8.4 to +32.7
     - +31.6 to +71.1
     - +5.3 to +20.0

Both tops re-timed
------------------

Each top's sign-off database and SPEF of ``route_r9`` were timed in function
mode with the new views in place of the old (an OpenSTA session per corner,
not the sign-off command):

.. list-table::
   :header-rows: 1

   * - top
     - views
     - setup, SS
     - hold, FF
     - slew over 320 ps
   * - base
     - old (sign-off)
     - +10.7
     - +6.0
     - 0
   * - base
     - new
     - +10.7
     - -4.3 (126 endpoints, ``u_slice1/wr_data``)
     - 0
   * - revision B
     - old (sign-off)
     - +4.9
     - +10.0
     - 1
   * - revision B
     - new
     - -107.2 (``u_search/cfg_peak_margin[1]``), -38.4 (``[0]``)
     - -4.3 (126 endpoints)
     - 2 (``search_part[3][48]/D``, and ``u_slice3/part_beam[0]`` at 338.9 ps)

The new views read the beat bus into ``u_slice1`` about 4 ps harder than flat
timing does (-4.3 ps against -0.2 ps), and the revision-B margin input
within 4 ps of it (-107.2 against -111.4 ps). The top's hold stage repairs
to a 10 ps margin on these views, so the base top's next build should repair
the beat bus.

The top's hold stage was run on the new views from ``route_r9``'s database
after its second clock pass (steps ``func``, ``shift`` and ``repair``, placed
but not routed): 528 and 585 endpoints under its 10 ps margin at FF in
function and shift (327 and 384 on the old views), 598 delay cells (397),
none left for want of setup room.

Revision B's margin input is not repaired by sizing alone. Sized in the same
session, the touchup's ``BUFx4`` gave -58.0 ps as ``BUFx6f``, -41.7 ps as
``BUFx12f`` and -47.8 ps as ``BUFx16f``, and with the inverter before it in
LVT as well -55.1 ps; the 42 fF wire alone adds 65 ps and a 200 ps
transition at the pin.

Touchup, second pass (tried, taken out)
---------------------------------------

The touchup of ``route_r9``'s revision-B top (its routed ``touchup.odb``)
was run once more on the new views, reading its own extraction
(``TOUCHUP_PASS=2``, 4 threads, routed):

.. list-table::
   :header-rows: 1

   * - item
     - first pass (``route_r9``)
     - second pass
   * - ``search_part[3][48]/D`` slew
     - 387 ps after routing
     - buffered (one ``BUFx4`` half-way from ``u_slice3``), not over the
       limit after routing
   * - ``u_search/cfg_peak_margin[1]`` setup, SS
     - -135.6 ps on extraction
     - -85.6 ps after routing (its buffer sized to ``BUFx6f``, as far as
       the frozen placement lets it grow)
   * - ``u_search/cfg_peak_margin[0]`` setup, SS
     - -66.8 ps
     - -19.4 ps
   * - pins over 320 ps after routing
     - 1
     - 1 (``u_slice3/scan_in[6]`` at 335.6 ps, a partition pin that the old
       views left unchecked and the second pass's routing moved)

The base top was then taken through the same two passes from
``route_r9``'s ECO-stage database on the new views (``make`` on a scratch
folder, 4 threads). After the first pass's routing, seven partition input
pins were over the 320 ps limit that the new views put on them (up to
414.7 ps at ``u_slice3/zoom_peak0_h[1]``, and ``cfg_peak_margin[0]`` to
``[2]``), after slew buffers that placement estimates had read inside it;
the old views set no limit there, so no run before this one checked those
pins. The second pass buffered most of them, but its own routing left
``u_slice3/scan_in[4]`` at 627.9 ps and ``u_slice2/scan_in[5]`` at
406.5 ps, and the worst setup of its session at -53.1 ps against -23.5 ps
after the first. The second pass was therefore taken out of the flow again
(the touchup runs once, as before), and the run was stopped ahead of the
hold stage. The cause of the 627.9 ps pin was not found: its net (one AND
gate of the scan gating to ``u_slice3/scan_in[4]``) holds about as much
wire after the second pass as in ``route_r9``, and was not looked at
further. The touchup's incremental routing, which reroutes unchanged
nets beside the changed ones, is left open.

A first trial of the second pass sized three clock-tree buffers for setup
(``clk_step6427``, ``clk_step6782`` and ``clkbuf_leaf_15_clk_gated_2``),
which the touchup means never to do: the timer's ``is_clock`` reads 0 on
them. The touchup now takes a cell with a pin on a clock net (the database's
signal type) as not sizable, and the run in the table sized none. A repeater half-way along the margin input's wire,
tried in the same session on placement estimates, gained 15 to 32 ps, so the
frozen top cannot close this input by buffering either. The input comes
from an AXI4-Lite register whose divided clock reaches it 216 ps after the
search's margin register gets its clock (822 ps late-derated against 606 ps
early-derated at SS, flat), and the search holds two delay cells behind the
pin (387 ps at SS) for the 25 ps minimum input budget, which the sign-off
command lets a configuration tighten only. The top's tree stage puts each
partition's pin plus its view's largest insertion delay (the search's
389 ps, its latest register) on the top registers' mean (754.7 ps), while
the port budgets count from the partition registers' mean, so the search's
registers come early by about the spread of its own tree. Aligning the
partitions on their mean instead moves every path between the top and the
partitions, the beat bus's hold among them, and wants a run of its own; the
margin input of revision B stays open until then.

Measured for that run, at SS with each partition's own database and an
ideal clock at its pin:

.. list-table::
   :header-rows: 1

   * - partition
     - registers' mean insertion
     - view's largest (aligned on)
     - registers early by
   * - ``bre_slice``
     - 290.1 ps
     - 326.7 ps
     - 36.6 ps
   * - ``bre_search``
     - 281.0 ps
     - 389.2 ps
     - 108.2 ps

On ``route_r9``'s base top with the new views, the worst setup through the
outputs is +519.9 ps for the search and +364.5 ps for the slices
(``u_slice3``) at SS, so later partition clocks cost no setup there. The
input pins that a later partition clock would push under the hold
stage's 10 ps margin at FF (about 65 ps for the search and 22 ps for the
slices at FF) number 36 on the search and 527, 313 and 449 on slices 1 to 3,
so aligning the slices too would roughly triple the top's hold cells.

Flat timing
-----------

``scripts/flat_timing.tcl`` now takes each clock's reference register from
the top's own sign-off run of the same mode and corner (its effective SDC).
Before, the flat session picked the register nearest the mean of every
register, the partitions' included, and read ``s_axil_araddr[4]`` to
``u_axil_regs.rresp_error_q`` 1.3 ps short of hold at FF in shift. On
``route_r9``'s base the check now gives:

.. code-block:: text

   mode   corner  setup WNS  hold WNS  count  result
   func   SS           10.7      24.6      0  PASS
   func   FF          207.2      -0.2      2  FAIL
   shift  SS         5605.6      24.6      0  PASS
   shift  FF         5787.2      -0.2      2  FAIL

Not done
--------

* No level was rebuilt on the new views. The change re-keys every stage of
  every level (the partitions' SDC changed), so the next full build takes
  them; the release run of this session was started from ``9a12f01``,
  before them.
* The top's own view was written the new way on ``route_r9``'s top at FF
  only: 2,088 checks written as tables, 4 kept from the model (the setup of
  ``rst_n`` and ``axil_rst_n``, whose paths end under a path delay), and 124
  measured on the AXI4-Lite inputs left out, since the model holds no check
  for them (their registers run on the divided clock). The slow and typical
  views of the top, and the partitions' typical views, were not written.
* The views' clock input still has an ideal transition: the slices' clock
  pins see 37 to 146 ps at FF at the top, which delays the slice's internal
  clock by 1.5 to 4.0 ps (a trial at 37 and 140 ps). The views leave that
  out, on the optimistic side for hold.
