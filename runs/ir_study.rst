Grid and IR study
=================

The static IR drop of the power grid was analysed on the placed floorplan at the typical corner
(0.7 V), with the bumps as voltage sources and the estimated power as the load. The limit is 2.5%
per rail (17.5 mV), and M6 and M7 may each take at most 24% of their tracks inside the core. The
figures are estimates, because the SRAM load is the specification's typical-only figure and the
standard-cell activity is vectorless.

Method
------

``make ir-study`` runs ``flow/ir_study.tcl`` on the placed database. It writes one voltage source
file per rail: a 40 um checkerboard of bumps that starts 20 um inside the die corner, VDD where
column plus row is even, each bump a 10 um square. The analyzer takes as sources the nodes of that
rail's M7 straps inside each square, so the other rail's straps pass beneath untouched. Only bumps
whose whole landing lies on the die are counted, as in the sign-off sources. On the 289.98 by
144.99 um die these are three rows (y = 20, 60 and 100 um) of seven columns, 11 VDD and 10 VSS
bumps. The fourth row at y = 140 um would need a die at least 145.0 um tall.

.. list-table::
   :header-rows: 1

   * - load
     - power
   * - 6 fakeram7_256x32 and 2 fakeram_256x64, 2 mW each, all active
     - 16 mW
   * - 13 fakeregfile macros, 1 mW each, all active
     - 13 mW
   * - standard cells, power report at the typical corner, vectorless (inputs toggle 0.1 per
       clock_core cycle at 50% duty, propagated through the logic), ideal clock
     - 36.65 mW

The macro Liberty carries some internal power of its own, so the study adds the difference to
bring each macro to its figure. That was wrong: the drop engine's instance power replaces the power
engine's figure, so each SRAM carried its figure minus its Liberty power, and every drop in this
record rests on that lighter load (``runs/ir_closure.rst``, last section). Layer and via resistances are the platform's layer RC settings.
The worst drop is read at the cell and macro supply pins.

First floorplan
---------------

The grid as first written (M3 and M4 straps at 10.8 um per rail, M5 at 5.4 um, M6 0.288 um at
3.6 um, M7 0.416 um at 4.8 um) read 62.2 mV (8.89%) on VDD and 51.9 mV (7.41%) on VSS. Making
layers ideal one group at a time showed where the drop was:

.. list-table::
   :header-rows: 1

   * - resistance set to zero
     - VDD
     - VSS
   * - none
     - 62.2 mV
     - 51.9 mV
   * - M6, M7 and V6
     - 47.9 mV
     - 23.7 mV
   * - M6, M7, V6 and M1
     - 21.5 mV
     - not read
   * - M1 to M5 and V1 to V5
     - 2.5 mV
     - 2.1 mV

Most of the drop was in the M1 and M2 rails, which are 0.018 um wide (about 28 ohm per um for the
pair). The hottest logic is the despreader's detector at the east edge, at about 9 uW per um2 under
vectorless activity, nine times the mean over the core outside the macros. Its rails ran up to 10 um from the nearest M3
strap of their net. Once the rails were tapped more often, the upper mesh took over. The despreader
sits in the north-east corner, about 55 um from the nearest VSS bump (260, 60) but 20 um from a VDD
bump (260, 100), so VSS became the limiting rail.

Configurations
--------------

Rows 1 to 7 were analysed on one placement, with the grid rebuilt in the analysis session. Rows 8,
9, 11, 12 and 13 were taken through floorplan and placement with their grid, and row 10 was rebuilt
on row 9's placement. The last column adds the fourth bump row (y = 140 um) to the same layout,
which shows what a taller die would give. Row 12 is the output of ``make ir-study`` on the
synthesized netlist of commit ae33ca8 with this grid. New placements differ in more than the grid, so rows from
different placements compare only roughly.

.. list-table::
   :header-rows: 1

   * - row
     - grid
     - VDD
     - VSS
     - M6, M7 tracks
     - VSS with a fourth bump row
   * - 1
     - first grid
     - 62.2 mV, 8.89%
     - 51.9 mV, 7.41%
     - 21.2%, 21.3%
     - 39.2 mV
   * - 2
     - 1 with M2 to M5 via stacks at every M5 strap
     - 21.8 mV
     - 37.5 mV
     - 21.2%, 21.3%
     - not read
   * - 3
     - 1 with M3 and M4 at 5.4 um per rail
     - 24.4 mV
     - 38.2 mV
     - 21.2%, 21.3%
     - not read
   * - 4
     - 2 and 3 together
     - 19.9 mV
     - 36.2 mV
     - 21.2%, 21.3%
     - 24.1 mV
   * - 5
     - 4 with M6 0.544 um at 5.6 um
     - 18.7 mV
     - 34.4 mV
     - 22.8%, 21.3%
     - 23.1 mV
   * - 6
     - 5 with M4 and M5 0.504 um
     - 19.1 mV
     - 29.6 mV
     - 22.8%, 21.3%
     - not read
   * - 7
     - 6 with M3 0.162 um at 2.7 um per rail, between the M5 straps
     - 15.8 mV
     - 23.2 mV
     - 22.8%, 21.3%
     - 14.8 mV
   * - 8
     - grid 5, egress macros moved to the east edge (R0)
     - 21.6 mV
     - 39.4 mV
     - 22.8%, 21.3%
     - not read
   * - 9
     - M3 0.162 um at 5.4 um, stacks, M4 and M5 0.408 um, M6 as 5
     - 18.4 mV
     - 30.1 mV
     - 22.8%, 21.3%
     - 22.0 mV
   * - 10
     - 9 with one strap of each rail on M3 and M5 at the east core edge
     - 17.7 mV
     - 25.7 mV
     - 22.8%, 21.3%
     - 16.9 mV
   * - 11
     - 10 with M4 and M5 0.504 um
     - 18.2 mV
     - 24.7 mV
     - 22.8%, 21.3%
     - 15.9 mV (placed on the taller die of row 13)
   * - 12
     - 11 with M6 at 5.4 um and M7 at 4.48 um (final)
     - 17.1 mV, 2.45%
     - 24.9 mV, 3.56%
     - 23.6%, 22.8%
     - 16.6 mV
   * - 13
     - 12 on a die of 290.52 by 145.26 um (four bump rows, 14 of each rail)
     - 16.5 mV, 2.35%
     - 15.4 mV, 2.20%
     - 23.6%, 22.9%
     - (included)

Row 7 was the best grid, but it can't be built. With an M3 strap every 1.35 um, with or without
the via stacks, detailed placement failed on 18,608 instances (DPL-0036), every flip-flop, which
found no site clear of the supply vias. A tap every 2.7 um per rail (an M3 strap and a via stack
in turn, rows 9 to 13) places cleanly. Row 8 moved the hot logic nowhere useful: the despreader
stayed at the east edge next to its ports, and the chain's clock gates gathered beside a
coefficient bank. It was dropped.

The final grid meets the limit on VDD and misses it on VSS by about one point on this die. M6 and M7
are within a point of their 24%, and heavier M4 and M5 straps gave about 1 mV each step. The miss
comes from the missing fourth bump row. With the die one row taller (a core of 530 rows by 5,340
sites, 0.27 um more in height and 0.54 um in width), both rails pass with the same grid (row 13),
the 2 mW macros see at most 9.4 mV, and the placement check passes at 50.1% utilization.

Final grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per rail (um)
     - offset (um)
     - joins
   * - M1, M2
     - 0.018
     - rows
     - rows
     - M1 to M2 along the rails
   * - M3
     - 0.162
     - 5.4
     - 2.025
     - M2, M4
   * - M4
     - 0.504
     - 5.4
     - 2.7
     - M3, M5
   * - M5
     - 0.504
     - 5.4
     - 1.35
     - M4, M6, and M2 through via stacks
   * - M3 and M5 at the east edge
     - 0.162 and 0.504
     - one strap of each rail
     - 1.44 and 1.62 from the core's east edge
     - as their layer
   * - M6
     - 0.544
     - 5.4
     - 0.9
     - M5, M7
   * - M7
     - 0.416
     - 4.48
     - 1.2
     - M6, cuts spread to 0.34 um
   * - M5 over each SRAM
     - 0.216
     - 2.16
     - 0.54
     - the M4 supply pins, M6

Every 10 um landing covers two or three M7 straps of its rail. The worst pins are in the
despreader's detector (VDD 17.1 mV at 283.9, 117.5 um, VSS 24.9 mV at 280.7, 114.5 um). The worst
2 mW macro is the reorder buffer's north-east macro at 10.9 mV (VDD) and 18.1 mV (VSS). The other
2 mW macros read at most 9.6 and 14.9 mV.

Routing resources
-----------------

A global route of each placement (M2 to M7, the flow's 25% layer adjustment) gives the cost of
the grid. The two placements differ, so the demand rows compare only roughly.

.. list-table::
   :header-rows: 1

   * - layer
     - capacity, first grid
     - capacity, final grid
     - usage, first grid
     - usage, final grid
   * - M2
     - 815,551
     - 813,164
     - 11.2%
     - 15.6%
   * - M3
     - 1,223,744
     - 1,033,452
     - 20.2%
     - 23.6%
   * - M4
     - 907,096
     - 707,455
     - 17.6%
     - 17.3%
   * - M5
     - 940,958
     - 836,279
     - 11.2%
     - 12.8%
   * - M6
     - 582,780
     - 578,984
     - 9.4%
     - 12.2%
   * - M7
     - 599,197
     - 587,836
     - 7.3%
     - 9.2%
   * - all
     - 5,069,326
     - 4,557,170
     - 13.8%
     - 15.9%

The final grid takes 10% of the routing capacity, most of it on M3 (16%) and M4 (22%). Wire
length rose from 572,925 to 596,686 um, and 4 gcell edges were over their adjusted capacity
(11 before), none short of tracks. Placed setup at the slow corner read -3.7 ps (total -6.7 ps) on
the final grid's placement, against +4.1 ps before, within the 45 ps that placement allows.

Not run
-------

The sign-off ``ir`` check, current density, post-clock-tree power and the workload activity were
not run. The clock tree adds power that the ideal clock leaves out. Vectorless activity grows
through deep adder trees (the detector and the twiddle multipliers) and probably overstates them.
Both move the hot spot, so the sign-off ``ir`` check on the routed database, with the workload's
activity, is the figure that counts.
