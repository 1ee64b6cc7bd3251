Constraints
===========

Every level has one SDC for each mode, in picoseconds and femtofarads. The
partitions share one body (``bre_partition.sdc``) and differ only in the clock
and the value of ``scan_en``. Every object is looked up through a query that
stops the SDC when it matches nothing, so a renamed port or pin cannot drop a
constraint quietly.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ps)
     - defined on
   * - ``clk``
     - ``func``
     - 943
     - port ``clk``
   * - ``axil_clk``
     - ``func``
     - 1886
     - ``u_clock_div.u_gate.u_icg/GCLK`` (top only)
   * - ``scan_clk``
     - ``shift``
     - 10000
     - port ``clk``

``axil_clk`` is a generated clock with edges 1, 2 and 5 of ``clk``: the gate
passes one high phase of ``clk`` in every two cycles, so it rises with
``clk``, falls half a ``clk`` period later and rises again two ``clk`` periods
later. Every path between ``clk`` and ``axil_clk`` is then timed as one
``clk`` cycle, with no exception. The clock is created on the gate output
after the enable register, because the tree builder cannot trace a clock
defined on a divider's own register.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode`` (top)
     - 0
     - 1

In ``shift`` the top has no ``axil_clk``, since ``test_mode`` holds the
divider's gate open and every register shifts on ``scan_clk``.

Every mode uses an uncertainty of 30 ps for setup and 10 ps for hold, and a
derate of 5% early and late on cells and nets. The SRAM has a typical view
only, so its cells take 10%. When ``::clock_tree_built`` is 1 the SDC makes
every clock propagated and counts port delays from the register nearest the
mean clock arrival. The flow sources it again after clock tree synthesis for
that reason.

The flow's repair sessions load the slow and the fast corner together. In
such a session OpenSTA gives the divided ``axil_clk`` the slow corner's
latency up to its divider at the fast corner too, which showed hold misses
of up to 243 ps between ``clk`` and ``axil_clk`` in a trial of the top's tree
that a session with the fast corner alone does not have. Those sessions
therefore add ``set_false_path -hold`` from ``axil_clk`` to ``clk`` and
on every path into ``axil_clk``'s registers, from the ports too, before
hold repair. Against the mixed latency those paths only get more delay than
they need: ``scan_in[0]`` to ``u_axil_regs.bvalid_q/SI`` read -295 ps in a
trial of ``route_r7``, and the routing stage's hold repair spent over ten
minutes on it. The top's hold stage (``flow/hold.tcl``) repairs them in
sessions of one corner and one mode each, as sign-off times them: its
clock step sets the port registers' clocks on the routed extraction ahead
of the ECO stage, and its repair runs after the touchup stage, on the
database that finish takes. The exceptions are the flow's, for that one
purpose, and are not in the SDC: sign-off and the flat timing check read
the SDC as committed, one corner at a time.


Top ports
---------

Every input is driven by ``BUFx2_ASAP7_75t_R`` (none in the session that
writes the top's views) and every output drives 10 fF. Delays count from
the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``snap_valid``, ``snap_last``, ``snap_data``, ``snap_ready``
     - ``clk``
     - 0 to 425
     - 0 to 425
   * - ``res_valid``, ``res_last``, ``res_data``, ``res_ready``
     - ``clk``
     - 0 to 380
     - 0 to 380
   * - ``s_axil_*``
     - ``axil_clk``
     - 0 to 850
     - 0 to 850
   * - ``axil_phase``
     - ``clk``
     -
     - 0 to 425
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 0 to 425
     - 0 to 380

The specification gives the input budget of the snapshot stream and the
output budget of the result stream. We give the ready signal of each stream
the budget of its own stream. ``axil_phase`` is sampled by the interconnect
on ``clk`` at the west edge, so it takes the west-edge budget of 425 ps. The
scan ports are timed in ``func`` as well, because the scan flops still have a
path from SI while ``scan_en`` is 0.

In ``shift`` the tester drives every port on ``scan_clk``. Every input and
output then has a budget of 0 to 2000 ps, a fifth of the shift period.

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` are asynchronous. In ``func`` each reaches only
the first flop of its synchronizer, because ``test_mode`` is 0. The SDC bounds
that path to 943 ps with ``set_max_delay -ignore_clock_latency`` and removes
its hold check. A pin edge therefore reaches the synchronizer within one
cycle, and the minimum reset length of 5 cycles still holds there. In
``shift`` the synchronizers are bypassed, and the tester drives both pins
like any other input. The tree stage's repair session and the partitions'
functional ECO read the ``func`` SDC with ``::repair_reset_hold`` set, which
times both pins for hold as ``shift`` does (0 ps from the mean clock
arrival): in ``route_r3`` ``rst_n`` to ``u_rst_sync_core.meta_q`` missed
hold by 101 ps in ``shift``. The top's routing, ECO and touchup sessions
leave it out, since their repair stalled on those pins against the mixed
latency (``route_r7``), and the top's hold stage reads ``shift`` itself.


Partition ports
---------------

Partition outputs come from registers and go to repeater flops in the top's
channels, and partition inputs come from repeater flops. Both budgets are
built from the repeater and the wire between it and the pin. Slices and the
search use the same numbers. They stand once, in the ``[[timing.port]]``
entry of each partition's sign-off configuration (in ns), and the SDC reads
them from there, so the flow and sign-off time the ports alike.

The repeater is a ``DFFHQNx1_ASAP7_75t_L`` with a light load:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - clock to output
     - 63
     - 31
   * - setup
     - 23
     - 14
   * - hold
     - 7
     - 1

The longest hop between a partition pin and its repeater crosses one slice
and both channels beside it, 140 + 2 x 10 = 160 um on M6. At 12 ohm/um and
0.18 fF/um that is 1.92 kohm and 28.8 fF, or about 21 ps of distributed wire
delay. A ``BUFx4_ASAP7_75t_L`` driving the wire adds about 68 ps at SS, so we
allow 100 ps for a hop.

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
     - value (ps)
   * - input, max
     - 63 ps clock to output with 5% derate, plus one hop
     - 170
   * - input, min
     - 31 ps clock to output at FF with 5% derate, no wire
     - 25
   * - output, max
     - one hop, plus 23 ps setup with 5% derate
     - 130
   * - output, min
     - hold of the repeater at SS, rounded up
     - -10

The top's own part of a registered hop is then about 63 + 100 + 25 = 190 ps
of the 913 ps left after uncertainty, so the channels can take a longer wire
where the floorplan needs one.

The budgets assume that the top clocks its repeaters with the mean arrival
at each partition's registers. The minimum input budget of 25 ps is the
repeater's clock to output at FF alone, so a repeater clocked before the
partition's registers takes that difference off the hold margin of every
path into the partition. Run ``route_r3`` broke the
assumption: the search's registers came 82 ps ahead of the top's mean at SS
by the views, and flat timing found the repeater ``search_part[3][2]``
clocked at 383.5 ps and the search's ``input_im[74]`` at 533.4 ps at FF
(hold -57.8 ps), and ``g_bank[1]`` 216 ps ahead of ``u_slice1`` at SS (hold
-42.4 ps). The search's own sign-off missed hold on inputs by 4.5 ps where
the flow read +14.1 ps, because sign-off counts from the register nearest the
mean arrival at one corner and the flow's two-corner session picked another.

Since then the top's tree puts pad buffers ahead of each partition's clock
pin until the pin's arrival plus the view's insertion delay meets the top's
mean register arrival at SS (``flow/cts.tcl``), and the hold repair of the
top's ECO stage works on the partitions' views, so a path that still comes
short is repaired in the channel. The budgets themselves stay; whether flat
timing then passes is read in the run that follows.

Partition inputs are driven by ``BUFx2_ASAP7_75t_R``, as at the top. Outputs
drive 10 fF, which is a top buffer within about 50 um of the pin
(9 fF of wire and its input pin). The partition's clock input gets the same
driver. When the SDC is read with ``::writing_views`` set to 1, at the
partitions and at the top, no input gets a driver, since
``write_timing_model`` would add its delay to every arc of the view, and the
view session sets the inputs' transitions itself (see Integration notes,
Views).


Synthesis target
----------------

ABC maps the logic between flops only. Its delay target is the period less
30 ps of uncertainty, 63 ps of clock to output, 23 ps of setup and the 5%
late derate (47 ps), which gives 780 ps.


SRAM power
----------

The static drop analysis counts 3 mW for every SRAM. The SRAM's Liberty gives
1.345 pJ for each clock edge and 129 uW of leakage. Its clock runs in every
cycle, so it accounts for 2 x 1.345 pJ x 1.06 GHz = 2.85 mW, and 2.98 mW with
leakage. The sign-off configurations of the partitions therefore add
0.02 mW to each SRAM. Its data pins (0.013 pJ an edge) are left to the
workload's activity.


Flow checks
-----------

``flow/checks.tcl`` holds the checks that stop a back-end stage:

* ``read_checked_sdc`` reads an SDC and fails when OpenSTA reports a name that
  is not found,
* ``check_constraints`` fails on any warning of ``check_setup``, such as an
  unconstrained endpoint or a port without a delay,
* ``check_macros`` fails on a macro that is unplaced, outside the core, off the
  manufacturing grid, overlapping another or not upright (R0 or MY),
* ``check_supplies`` fails on a power or ground pin that is not on a supply
  net of its kind.
