Run gates_r1: the search's late clock gates, two trials at the tree stage
========================================================================

The search's registers come early at the top because the top aligns each
partition's latest register, the view's insertion delay, on the mean of its
own registers. In ``release_r1`` the search's latest registers were the 256
``u_output.skid_data`` registers (with ``skid_last`` and ``arrive_valid``) at
400 to 414 ps at SS, extracted, against a median of 300 ps, so the top
clocked the rest of the search about 108 ps early; the margin input's flat
setup (-30.1 ps in the base, -78.2 ps in revision B) and the spread over the
partition clock pins in ``make targets`` (91.5 ps) come from that offset.
This run tries two changes to the tree stage (``flow/cts.tcl``) on the
search's placed database of ``release_r2`` (commit ``f538fb6``, built from a
clean checkout in session 14), judges them at the tree stage, and builds
the better one through routing and views. Session 14.

Cause
-----

The skid buffer's two clock gates (``_22907_``, ``_22909_``, ``ICGx1``) hang
on a leaf buffer, ``clkbuf_leaf_50_clk``, and the tree builder puts two
buffer levels under each gate for its 128 registers. Traced on the tree
stage's database of ``release_r2`` (placement estimates, SS):

.. code-block:: text

   clkbuf_0_clk          BUFx12f  out 110.5 ps
   clkbuf_1_1_0_clk      BUFx12f  out 148.1
   clkbuf_3_7_0_clk      BUFx12f  out 190.7
   clkbuf_leaf_50_clk    BUFx8    out 291.7   (the leaf the gate hangs on)
   _22909_               ICGx1    out 331.4
   clkbuf_0__12980_      BUFx12f  out 372.4   (fanout 16)
   clkbuf_4_5_0__12980_  BUFx12f  out 407.6   (fanout 10, registers)

The stage's leaf balancing only lifts early groups, so a late group stays
late.

Trials
------

Both trials add a step before the leaves are balanced, in a partition only:
a global route, then every clock gate with a register more than 40 ps over
the registers' mean (global-route estimates) takes its clock from the net one
level further up the tree; at most two rounds.

- Trial A moves every such gate.
- Trial B takes a move back unless the register that flagged the gate comes
  at least 10 ps earlier under placement estimates after it.

Both flagged 35 gates in each round (the skid buffer's two and the header
rows' gates among them); trial A moved 35 and 35, trial B 35 and 29.

Figures
-------

Each tree-stage database was timed at SS with global-route parasitics (the
estimate the stage balances on; clock wires at M5's resistance), over the
4,351 register clock pins (the SRAMs left out), ps. ``release_r2`` is the
stage as committed:

.. list-table::
   :header-rows: 1

   * - database
     - median
     - mean
     - latest
     - over mean + 60
     - standard deviation
     - latest groups
   * - ``release_r2``
     - 426.4
     - 430.8
     - 541.9
     - 259
     - 36.9
     - ``skid_data`` 539.0, ``arrive_valid`` 509.9
   * - trial A
     - 431.2
     - 434.2
     - 504.8
     - 1
     - 29.8
     - ``arrive_valid`` 504.8, ``skid_data`` 486.8, ``sum_valid`` 486.6
   * - trial B
     - 434.2
     - 435.1
     - 524.9
     - 166
     - 30.2
     - ``sum_valid`` 524.9, ``active_slot`` 522.4, ``arrive_valid`` 520.1

Under placement estimates (the platform's clock wire resistance replaced by
M5's) trial A reads the header rows' registers at 523 ps, since a header
gate moved twice takes a 70 um wire from ``clkbuf_1_0_0_clk`` (fanout 36),
and trial B's placement check keeps the moves that global routes read as
worse. The global-route figures are the ones the stage trusts (within 25 ps
of the routed tree per region, ``route_r4``); the extracted figures of a
routed build are still to come.

Trial A's stage on the slice's placed database of ``release_r2`` moved one
gate in the first round and two in the second (gates over large groups):
over the slice's 2,159 register clock pins, the same measure gives a mean of
404.6 ps against 443.6 ps, the latest register at 436.9 against 486.6 ps,
and the same spread (standard deviation 21.8 against 21.4 ps); no register
is more than 40 ps over the mean, against 39.

Trial A built
-------------

Trial A's search was then built from its tree stage through routing, the
ECO stage, the touchup, finish and the three views (4 threads, in a folder
of its own, beside ``release_r2``). Figures from the flow's final report
(extracted, SS for setup, function mode) and the slow view, against
``release_r2``'s search of the same placement:

.. list-table::
   :header-rows: 1

   * - item
     - ``release_r2``
     - trial A
   * - view insertion delay (latest register, slow view)
     - 391.7 ps
     - 350.2 ps
   * - view's earliest register (slow view)
     - 218.2 ps
     - 225.1 ps
   * - setup
     - +25.5 ps
     - +2.0 ps (``res_data[26]``)
   * - hold
     - +10.5 ps
     - -14.5 ps, TNS -172.4 ps, at the input port registers
       (``input_beam[12]``, ``input_re[65]``, ...)
   * - slew over 320 ps
     - none
     - 4 pins at 330.6 to 332.0 ps (``u_output.skid_data[1][26]/D`` and the
       buffers the touchup put in front of it)

The ECO stage's hold repair, on estimates, left 2 endpoints (both ports);
at the touchup's start, extracted, hold read -15.4 ps. The view's insertion
delay came 41.5 ps shorter, as the global routes said, but the tree change
moved the input port registers' hold by about 25 ps after extraction and
left the skid buffer's data pins at the slew limit.

Result
------

Neither trial is kept: trial A, built, breaks the search's hold and slew,
and ``flow/cts.tcl`` is back as in ``f538fb6``. The offset that remains
comes from aligning each partition on its latest register. Aligning it on
its registers' mean arrival instead, written by the views stage beside each
view, removes the offset at its cause without touching the partition's
tree; it changes the top's tree stage and the per-partition clock rows of
``make targets``, and is not built. The pending rows keep their figures.
