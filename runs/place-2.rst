place-2: power grid cut off between SRAM pairs
==============================================

The RTL was resynthesized after the crossbar and scoreboard changed: 117,797
cells before buffer removal, 14,480 flops, 17,043 um2 with the SRAMs. The smaller
die (219.9 x 165.0 um) left 4.4 um between neighbouring SRAM pairs, and the
power grid stopped::

    [WARNING PDN-0178] Remaining channel (116.8560, 46.4310) - (121.2840, 90.7290) on M2 for nets: VSS
    [WARNING PDN-0178] Remaining channel (185.4900, 46.1610) - (189.9180, 90.9990) on M2 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Cause: the rails in such a gap reach the grid only through M9 stacks, and with
one strap of each supply every 8 um a gap under about 8.5 um can miss one of
them. M8 does not help there, since its straps leave out the band of the SRAM
row.

Fix: the floorplan closes any gap between pairs narrower than the M9 pitch plus
both halos, so the pairs then stand back to back and the row starts further
east. The pin channel inside a pair is 10 um and always holds both supplies.

.. list-table::
   :header-rows: 1

   * - run
     - gap between pairs
     - power grid
   * - place-1 (die 225.9 um wide)
     - 7.7 um
     - built
   * - place-2 (die 219.9 um wide)
     - 4.4 um
     - PDN-0179
