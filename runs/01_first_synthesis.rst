First synthesis and the lane count
==================================

Run of commit ``b3f65dc``, synthesis at the slow corner with ``LANES`` = 8.

The plan estimated about 85,000 cells at eight lanes, 7,000 of them in each
lane, and asked for ``LANES`` to be set to the even value nearest that figure.
The first synthesis gave 64,920 cells, 17,155 of them registers, and
698,684 um\ :sup:`2` of standard cells besides the 3.04 mm\ :sup:`2` of
macros. A lane pair came to about 7,000 cells, half the plan's estimate,
because the chi-square products keep only the bits that reach the result.

.. code-block:: text

   cells 64920
   registers 17155
   area 3737841.764

Eight is the largest value of the range and the nearest to 85,000, so
``LANES`` stays at 8, where the plan expects the throughput requirement to
hold. No logic was added to approach the estimate.

The die follows from the macros rather than from the cell area. The cell
area alone needs a core 1,947 um wide at 55% utilization, but the north row
of four 256x32 macros needs 2,144 um, and the bank stack with the north row
sets the height at 2,451 um. The outline is 2,155.1 x 2,461.6 um (aspect
1.14), and the synthesized cells fill 42% of the free rows before repair.
