lane_register
=============

``exp_keep`` still missed by 81 ps. Its worst path started at the single
register that held the selected port for both lanes:

.. code-block:: text

   ^ g_lane[0].u_lane.sample_re[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  135.6
   ^ place5507/Y (BUFx6f_ASAP7_75t_R)                               85.8
   ^ place5506/Y (BUFx5_ASAP7_75t_R)                                81.9
   ^ place5505/Y (BUFx2_ASAP7_75t_R)                                83.2
   ...
   ^ g_lane[0].u_lane.partial_ri_high[15]$_DFF_P_/D                 slack -80.72

Each lane had its own register in the RTL, but synthesis merged them, so one
register drove every multiplier of the slice through 386 ps of buffers. The
second select level now sits in each lane and is clocked by the lane's gated
clock, so the copies stay apart.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - setup slack into ``part_*`` (ps)
   * - ``exp_keep``
     - -81
     - -2.90
     - 427
   * - ``exp_a``
     - -41
     - -0.63
     - 301

``exp_a`` met the 5% bound but broke the rounding reserve of 400 ps. The
one-hot lane select at the output register needed three buffer levels:

.. code-block:: text

   ^ u_output.drain_pick[1]$_SDFFE_PP0P_/QN   61    61
   ^ place4185/Y (BUFx3_ASAP7_75t_R)           69   130
   ^ place4182/Y (BUFx2_ASAP7_75t_R)          129   259
   ^ place4179/Y (BUFx5_ASAP7_75t_R)          134   393
   v _28255_/Y (OAI22x1_ASAP7_75t_R)          163   556
                                                     slack 301

The fix is in ``place_r1.rst``.
