r000: cell counts at the first synthesis
========================================

Each level was synthesized at full size from its first complete RTL, at SS with the partition as a black box at the top.
The counts set the sizing parameter ``PIPES`` and are compared with the plan's estimates.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - inferred clock gates
     - area
     - plan
   * - ``spmv_part``, ``PIPES`` = 2
     - 19,393
     - 4,623
     - 454
     - 4,291.5 um2 (1,100.8 of it SRAMs)
     - 36,000
   * - ``spmv_top``, own logic
     - 70,958, then 63,775 after the dispatch change
     - 17,395, then 15,989
     - 1,939
     - 50,107 um2
     - 32,000

``PIPES`` stays at 2.
A partition with one pipe would be smaller still, so 2 is the value within the range of 1 to 2 that comes nearest the estimate.
The partition is 46% under its estimate, and no cell was added to close the gap.

The top's own logic is about twice its estimate.
About 16,000 of its registers follow from the widths of the plan: the two-entry nonzero buffer (2 x 1,041 bits), the 32-entry vector window (1,024), the two paired beats in dispatch (2,368), the broadcast slot (1,264), the ports' output registers (about 1,900) and the drain's skid buffer (8 x 512).
At roughly three cells a register bit, the plan's 32,000 cannot hold these widths.
Moving each lane's output position into the slot, so that the ports only gather, removed about 8,000 cells, and halving the drain buffer would save about 3,500 more but halve the drain rate, so it was kept.
The specification's ceiling for the top is 64,000 cells, and sign-off allows 1.5 times that in the synthesized netlist.
