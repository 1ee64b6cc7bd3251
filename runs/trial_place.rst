trial_place
===========

First placement of both partitions, with three lanes per slice and the stock
ABC script.

.. code-block:: text

   bre_slice placed, SS 0.63 V 100 C, placement parasitics, ideal clocks
   wns max -246
   bre_search placed, SS 0.63 V 100 C, placement parasitics, ideal clocks
   wns max -72.91
   tns max -1047.70

The slice's worst paths were the lane multipliers, fed by one ``sample_re``
register with 25 loads and a ripple carry in each 16 x 8 product. The search
missed on the single 31-bit add of the power sum. The slice held 32,872
placed instances, far above the 23,000 that the plan allows for it.

Both partitions placed with no global-route overflow (29.8% and 21.5% of the
routing resources used).

Decisions that followed:

- ``LANES`` is 2. Three lanes placed at about 33,000 cells and two at about
  21,000, which is nearer the target. The period is then 529 cycles.
- The ABC script and the lane's operand register were changed (see
  ``abc_script.rst`` and ``lane_register.rst``).

Pictures of this run were replaced by those of ``place_r1``.
