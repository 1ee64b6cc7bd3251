place_top0
==========

First placement of the top with its five partitions as blocks. The flow
stopped at once:

.. code-block:: text

   Error: place.tcl, 12 constraints: Warning: There are 28 unconstrained endpoints.
     g_zoom_repeater.u_zoom_bank01/start[0]$_DFF_P_/D
     ...

The search's zoom starts have constant low bits (101 in H and 1010 in V for
every peak), so synthesis tied those outputs and the search's timing view had
no arc for them. The zoom pins now carry only the bits that vary, and the
slice restores the rest.

With that fixed, the top placed but missed by 725 ps:

.. code-block:: text

   records[14]$_SDFFE_PN0P_/D      877.44 1602.76 -725.32 (VIOLATED)
   res_valid (output)                                -496.76
   u_result_out.valid_q/D                            -404.43
   u_slice3/rst_n                                    -301.92

``res_ready`` enters at the east edge and fed the ``RECORDS`` counter, which
the AXI4-Lite registers read at the west edge, so the placer stretched the
result stage across the strip (six buffers of about 120 ps each on the way).
``res_valid`` was gated by reset flops at the west, and one reset flop drove
all five partitions' ``rst_n``.

Fixes, all in the top's RTL:

- the transfer pulse reaches the sequencer and the counter through two flops,
- the east port gate is a two-stage copy of the west one,
- each bus bank holds the reset stage of the partitions beside it.

The result is in ``place_r1.rst``.
