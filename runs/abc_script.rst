abc_script
==========

Three runs of the slice at two lanes, the same RTL, differing only in the ABC
script.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - synthesized cells
     - placed instances
     - WNS (ps)
     - TNS (ns)
   * - ``exp_l2``
     - Yosys's default with ``-D``
     - 16,371
     - 22,311
     - -191
     - -23.1
   * - ``exp_keep``
     - ``&dch``, ``&nf -D``, buffering and sizing (now ``flow/abc.script``)
     - 16,742
     - 20,975
     - -81
     - -2.90
   * - ``exp_spd``
     - as ``exp_keep`` with two rounds of ``&syn2``, ``&if -g`` and ``&synch2``
     - 19,350
     - 26,525
     - -84
     - -4.38

A fourth run with Yosys's default script and a target of 450 ps in place of
780 ps gave the same netlist as ``exp_l2``: ABC reported 736 ps for its best
mapping and could not go lower.

The default script runs ``dc2`` before mapping. That area rewriting turns the
Kogge-Stone carry trees that techmap builds into ripple chains, which showed
in ``exp_l2`` as a 16 x 8 product ending in 15 ``MAJx2`` and ``OA21x2`` stages.
Without it the trees survive. The balancing script of ``exp_spd`` gained
nothing more for 26% more cells, so we kept the shorter script.
