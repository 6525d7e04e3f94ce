Power grid of the top
=====================

The sign-off run T5 found 5.06% of static drop on VDD and 3.47% on VSS at the
top, against its share of 2%, with each net fed over its 18 M9 pin straps::

    drop/VDD  5.0606 % (at most 2), 35.4 mV at hold8518 (49.113, 182.79)
    drop/VSS  3.4681 % (at most 2), 24.3 mV at u_mem_fifo.u_ram_high.u_macro (183.406, 18.72)

The average drop was 2.2 mV, so the grid had local weak points rather than too
little metal. We rebuilt the grid over the T5 placement in a scratch session
(``pdngen -ripup``, the same instance powers and layer resistances as the
sign-off run, ``analyze_power_grid``). With the grid unchanged it gave exactly
5.06% and 3.47%, so the figures below compare with sign-off's. They are from
that analysis, not from sign-off, until the rebuilt top is judged.

Causes
------

- The four rows above the ports begin with a VDD rail at y = 182.79 um. The
  ports' grid halo cut the M5 straps there, so that rail was joined to M5 only
  in the channels, 97 um apart, and the hold buffers of the link inputs sat
  half way along a bare M1 and M2 rail.
- Each FIFO SRAM draws about 14 mA and reached M6 through three M5 straps and
  three M6 straps, nine two-cut vias. The top 9 um of each M5 strap over a
  macro was a dead end, and no M7 strap crossed these 8 um wide macros.
- The halos of the ports and SRAMs cut many straps of the 10.8 um M5 lattice,
  which left rail segments with a single via stack in the channels and beside
  the macros (up to 15.7 mV).

Fixes and figures
-----------------

The M5 pitch is 5.4 um, extra M6 straps halve the M6 pitch over the SRAM row,
M7 straps at 5.4 um lie over each SRAM, and the ports' grid halo is 1.0 um on
the north side, where the M5 straps now reach the first row.

The specification assumes one bump per rail every 50 um, with one source
point on the M9 strap under each, so the sign-off configuration now feeds each
net at those points (``scripts/bump_sources.py`` writes them from the
database). Fed so, the grid above drops 2.39% and 2.86%: the SRAM row's
current has to spread from a few points along M8 and M9. M8 is therefore
filled at its maximum width (2.0 um on a 6.0 um pitch) and the M9 straps are
8 um wide.

.. list-table::
   :header-rows: 1

   * - Grid
     - Sources
     - VDD
     - VSS
   * - T5 as built
     - 18 M9 straps a net
     - 5.06%
     - 3.47%
   * - M5, M6 and M7 fixes, M8 at 7.2 um pitch
     - 18 M9 straps a net
     - 1.03%
     - 1.15%
   * - the same
     - bump points
     - 2.39%
     - 2.86%
   * - M8 2.0 um on 6.0 um, M9 8 um wide
     - bump points
     - 1.63%
     - 1.66%

The last row was judged by sign-off in T6: 1.63% on VDD and 1.66% on VSS, but
the deck found 35 markers of M9.W.5, since M9 may be at most 2.0 um wide::

    fail rule/M9.W.5: 35 of 'Max. width of M9 : 2000nm' at (201.96, 93.02) in trc_top ...

T7 therefore fills M9 like M8, with 2.0 um straps on a 6.0 um pitch (33% of the
layer a net against 37%), and the bump points were written again for those
straps. DRC is clean, and the drop misses::

    drop/VDD  2.3659 % (at most 2), 16.6 mV at u_mem_fifo.u_ram_low.u_macro (205.762, 19.104)
    drop/VSS  2.1793 % (at most 2), 15.3 mV at u_trace_fifo.u_ram.u_macro (382.936, 18.72)

The analysis above predicted 1.86% and 2.15% for this grid over the T5
placement. The worst points are the FIFO SRAMs of the bottom row, which draw
about 14 mA each and lie between bump rows. With both top layers at their
maximum width, what is left is more vias from M7 down over the SRAM row, or
bumps placed over the SRAMs, which the chip's bump map would have to allow.
Current density was not checked.
