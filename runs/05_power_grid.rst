Power grid on M8 and M9, hold in shift mode, the frozen outline
================================================================

These runs replace the plan's grid (review row T1), repair hold in shift
mode (row T4) and hold the outline fixed at RTL freeze. Each grid was judged
on its routed layout: the sign-off's power step needs a routed netlist
("extraction found no routed net" on a placed one), and the whole flow takes
under ten minutes on 8 threads.

Where the drop of the plan's grid lay
-------------------------------------

The layout of run R2 was rebuilt unchanged (the flow repeats it exactly:
setup +8.2 ps, hold +5.2 ps, 17,603 um2) and its drop analysed again with
the bump points of SO3. ``flow/ir_summary.py`` reads the analysis tables::

    VDD: 413696 cell pins, median 43.3 mV, 95th percentile 144.1 mV, worst 193.6 mV
    VDD: register files from 41.2 to 399.8 mV
    VDD: cell drop by distance to the nearest feed point
          0 to   5 um:  25568 pins, median  23.6 mV
         10 to  15 um: 125064 pins, median  43.3 mV
         20 to  25 um:  42513 pins, median  65.6 mV

The cells' drop grows with the distance from the feed points, since four
M9 straps in five had no feed point and were fed sideways through the M2
rails and their stacks, with no M8 over the logic. The register files sat
at 400 mV because their stacks carried their whole current through one V5
cut a stripe and through straps that only partly crossed them.

Power of the analysis
---------------------

SO2's 264 mW and SO3's 300.7 mW are the same analysis of the same layout:
264 mW is the sum of the instance table (cells and the register files'
Liberty power), and 300.7 mW adds the 1.2 and 2.0 mW that the limits state
for each register file (36.8 mW), which the analysis puts on top of the
Liberty figure. The drop is computed at 300.7 mW. By unit, from the instance
table of run IR-B (cells named by their unit only where they are registers,
so the synthesized logic falls under the fourth row):

===================================  ==========  ===================
unit                                 cells (mW)  register files (mW)
===================================  ==========  ===================
window histories (u_echo.g_window)   9.8         184.8
decoder (u_decoder)                  4.3         30.8
clock tree                           9.7         .
logic without a unit in its name     19.1        .
canceller slices, FFE, root, DFE     4.5         .
===================================  ==========  ===================

The kit's register-file Liberty gives each file 7.7 mW, almost all clock-pin
energy (1.345 pJ an edge on two clocks), so a window file draws 8.9 mW in
the analysis where the requirements state 1.2 mW, and the window band draws
about 44 uA/um2 against about 3 uA/um2 over the logic.

Grids tried
-----------

====  ===============================================================  =========  =========  ===========  =================
run   grid                                                             VDD        VSS        median cell  worst file
====  ===============================================================  =========  =========  ===========  =================
SO3   plan's grid: rails, M9 at 7.2 um a net, two-cut stacks            63.5%      59.0%      43.3 mV      400 mV
IR-A  A: M8 over every rail, M9 1.56 um at 36/7 um a net, files under  24.5%      23.3%      1.2 mV       155 mV
      whole straps, 6 x 4 staggered bumps a net (commit 7641b72 with
      a first version of the V5 arrays)
IR-B  B: A with V5 arrays and M8 on the files, bumps in 7 columns a    19.1%      18.3%      0.9 mV       120 mV
      net across the die (commit a1ef585)
IR-C  C: B with both nets' bump rows on the band's centre, the nets    18.9%      32.1%      0.9 mV       202 mV
      interleaved along the rows (a1ef585, trial bump file)
====  ===============================================================  =========  =========  ===========  =================

Grid A's first V5 arrays put a cut next to the generator's own, 0.033 um
apart, and the router's check found 1,720 cut spacing markers; the arrays
now keep the via rule's pitch. Grid B's first register-file M8 reached into
the halo as far as rows begin, and shorted to the rail M8 beside some files
(229 markers); it now stops 0.1 um short of any M8 already drawn.

IR-B, the grid of the design::

    fail drop/VDD: 19.098 % (at most 2), 120 mV at u_echo.g_window[5].u_window.u_even.u_macro
    fail drop/VSS: 18.3 % (at most 2), 115 mV at u_decoder.g_buffer[0].u_buffer.u_macro
    figures: power_mw=301.09

    VDD: 458769 cell pins, median 0.9 mV, 95th percentile 13.6 mV, worst 33.1 mV
    VSS: 458769 cell pins, median 1.5 mV, 95th percentile 13.0 mV, worst 52.0 mV

The limit lies in the window band. Each window file's 14.1 mA enters
through the one or two M9 straps that cross it, which run through the two rows of the band (33.6 um)
with no rail to tie them sideways, so the band's top row is fed along 10 to
27 um of 1.56 um strap from the nearest bump row. The current table of IR-B
shows a single strap over a top-row file carrying 6 to 13 mA over that
length. With the files' power of the requirements (1.2 and 2.0 mW) the same
layout reads 2.6% on VDD and 2.4% on VSS in the layout tool's own drop
analysis, fed at the same points. That figure is no sign-off figure, and
was taken only to see which part of the drop follows the files' power. The
drop stays open in the pending list.

.. image:: ../doc/images/grid_band.png
   :width: 640

Grid B over the north-west of the window band (x 0 to 60 um, y 108 to
148.5 um) in the GDS of run R4, drawn by ``make grid-picture``: M9 blue and
hatched, M8 orange, V8 black, M4 grey.

Timing on grid B
----------------

=====  ============================================  ========  =========  ===========  ========  ===
run    layout                                        setup SS  hold FF    shift hold   overflow  DRC
=====  ============================================  ========  =========  ===========  ========  ===
R2     plan's grid (a9b86ca)                         +8.2      +5.2       -113 at SS   12        0
R3     grid B, both modes repaired (a1ef585)         +15.2     +5.1       +23.3 SS,    11        0
                                                                          +5.1 FF
=====  ============================================  ========  =========  ===========  ========  ===

The repair after the tree now loads the shift mode's constraints with the
function mode's, at SS and FF (four scenes). The 57 crossing ends of SO2,
such as ``u_reset.u_dsp_reset_sync.meta``, got hold cells, and the function
mode's 711 ps bound on the same paths kept 261 ps of slack at global route.
The stage reports list setup and hold for every scene.

Worst paths and placement
-------------------------

The worst setup paths of R3 at SS are inside the FFE's product stage and the
canceller slices' compression (+5.0 to +15 ps in the routed run before the
register-file M8 change). The FFE's worst start is a coefficient digit
register that drives products for all four phases through three levels of
repair buffers (30 fF and 26 fF), and the FFE's registers spread over x =
2.8 to 162 um. A trial (P3) held the FFE's 648 registers in a 60 x 40 um
region between the ADC pins and the canceller root before global placement:

====  ===============================  ===================
run   placement                        setup at SS, placed
====  ===============================  ===================
.     unsteered (grid B floorplan)     -121.7 ps
P3    FFE registers in a region        -217.8 ps
====  ===============================  ===================

The region pulled the registers together but not the FFE's product logic,
which synthesis left without a unit in its name, so paths into the region
grew. Placement stays unsteered, and the FFE's paths close after the tree
(README, open items).

Outline
-------

The floorplan now sets the die and core from settings (234.414 x 148.500
um, core 2.16 um inside) and the floorplan check holds them, so the outline
no longer follows the synthesized area. The window files move by a few
sites from their tile positions to lie under whole straps.

Not run
-------

Each grid was judged on the routed layout, not at placement, as noted
above. No grid was checked against the layout rule deck before its drop
analysis. IR-C's bump file was a trial and is not committed.
