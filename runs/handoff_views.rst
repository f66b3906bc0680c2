Hand-off views of the frozen RTL
================================

The views were built with ``make views`` from the routed database of commit 88c0c00, the layout of
the whole sign-off (``final_signoff``), by the scripts of the commit that adds this record::

    make views VIEWS_SOURCE=<clone of 88c0c00>/build/flow/results/asap7/pirita_fde/base

Every step passed, in 56 s on 4 threads from an empty ``build/views`` (46 s in an earlier run of the
same scripts). The views of the later layout of commit 31d9cc7 are recorded in the last section.

.. list-table::
   :header-rows: 1

   * - step
     - time, s
   * - abstract, then its supply pins and obstructions
     - 0.6 and 0.6
   * - reference registers (SS)
     - 8.4
   * - timing model and parasitics at SS, TT and FF
     - 8.0, 7.7 and 9.1
   * - cell models and chain trace of the netlist
     - 7.6 and 3.1
   * - layer check of the GDS and the abstract
     - 3.3
   * - model check at SS, TT and FF
     - 0.3 each
   * - boundary timing of ``func`` and ``shift`` at SS
     - 2.8 and 2.2

Timing models
-------------

The first models were written from the block's own functional constraints without their drivers.
Their setup and hold arcs equalled the derated paths of the session, but their clock-to-output and
clock-tree delays were those without derates, 5% shorter (``sb_soft[0]`` late, 516 ps in the model
and 542 ps on the path at SS). The boundary constraints now carry no derate, the models are
written from them, and every compared arc agrees with the path. The chip applies its own derates
and uncertainty to the models.

The check interpolates each model table at the slews and the load of the reported path. Setup and
hold agree to 0.01 ps. The clock-to-output delays differ by up to 0.8 ps, the interpolation between
the table's loads of 5.76 and 46.08 fF at the port's 10.4 fF. Values in ps, tolerance 2 ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS model
     - SS path
     - TT model
     - TT path
     - FF model
     - FF path
   * - ``afe_data[0]`` setup to ``clk_afe``
     - 37.93
     - 37.93
     - 14.33
     - 14.33
     - 7.34
     - 7.34
   * - ``afe_data[0]`` hold to ``clk_afe``
     - 0.57
     - 0.57
     - 9.72
     - 9.72
     - 15.15
     - 15.15
   * - ``sb_soft[0]`` from ``clk_core``, late
     - 516.77
     - 516.15
     - 355.76
     - 355.45
     - 265.17
     - 264.80
   * - ``sb_soft[0]`` from ``clk_core``, early
     - 485.13
     - 485.22
     - 336.51
     - 336.57
     - 252.56
     - 252.61
   * - ``s_axi_wdata[0]`` setup to ``clk_axi``
     - -108.08
     - -108.08
     - -83.46
     - -83.46
     - -64.20
     - -64.20
   * - ``s_axi_wdata[0]`` hold to ``clk_axi``
     - 238.65
     - 238.65
     - 173.58
     - 173.58
     - 132.49
     - 132.49
   * - ``s_axi_rdata[0]`` from ``clk_axi``, late
     - 576.42
     - 575.62
     - 389.64
     - 389.39
     - 284.85
     - 284.70
   * - ``s_axi_rdata[0]`` from ``clk_axi``, early
     - 531.65
     - 531.90
     - 367.56
     - 367.96
     - 273.15
     - 273.31

Each corner was written in a session of its own, and the fast model's clock-to-output is the fast
one (265 ps against 517 ps at SS). The worst slack of the model sessions, without derates, was
+60.8 ps setup and +55.8 ps hold at SS, +312.7 and +36.1 ps at TT, and +411.5 and +23.1 ps at FF.

Abstract and constraints
------------------------

The abstract as written made the whole grid part of the supply pins, 7,989 shapes on M1 to M7 and
36,525 vias for VDD and 9,956 shapes and 42,912 vias for VSS, in 5.4 MB, and obstructed the four
threshold implant layers.
The finished LEF keeps the 64 VDD and 65 VSS straps on M7 as the supply pins and obstructions on M1
to M7 only, in 38 kB. All 82 VDD and 87 VSS sources of ``[power]`` lie on straps of their own rail,
and OpenROAD reads the LEF with 199 signal pins and the two supply pins.

The boundary constraints, with their drivers, gave +60.8 ps setup and +55.8 ps hold in ``func`` and
+513.5 and +55.8 ps in ``shift`` at SS, without derates. The chain trace of the netlist found the 16
chains of the sign-off, 18,595 scan flops.

Seen to fail
------------

Each new check was run once on a bad input in ``build/views/bad/``.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - check
     - bad input
     - result
   * - layer check
     - the finished LEF with one more VDD shape on M8
     - ``LAYER M8`` named, shape on M8 outside the stack, ``layer check: FAIL, 2 findings``
   * - model check
     - the SS model with the first value of ``afe_data[0]``'s setup table changed from 37.93 to
       57.93
     - ``MISMATCH`` by 20.00 ps, ``timing model check: FAIL, 1 of 8 arcs``
   * - model check
     - a port whose paths the report lacks (``afe_valid``)
     - ``not in model_SS.txt``, ``FAIL, 2 of 2 arcs``
   * - model check
     - model and paths of a session that kept the drivers
     - all eight arcs off by 2.2 to 11.6 ps, ``FAIL, 8 of 8 arcs``
   * - supply sources of the abstract
     - ``[power]`` with the first VDD source moved onto a VSS strap (x 20.20 um)
     - ``1 VDD sources lie on no M7 strap of the rail``, exit 1
   * - boundary constraints
     - read from ``constraints/``, where the reference registers are not written
     - ``pirita_fde_reference_pins.sdc is missing``, the read stops

Not checked
-----------

The abstract was read back, not placed in a top and routed to. The models were compared with the
block's own paths, not timed in a top against the flat netlist. The SPEF files were read by the
same tool that wrote them. The reference registers were chosen at SS only, so at TT and FF another
register may lie nearer the mean.

Views of 31d9cc7
----------------

The views were built again from the routed database of commit 31d9cc7, the layout of the sign-off
from ``make signoff`` (``runs/closure_signoff.rst``), with the view scripts of that commit, which
are unchanged at the commit that adds this section. Since 88c0c00 the AXI configuration registers
have a clock gate, the netlist was synthesized again and the grid is that of
``runs/ir_closure.rst``.

The checkout's ``build/`` links to a build whose derived platform is older than the checkout's own
files, so make would have derived the platform again inside that build. The stamp was therefore
named as old, and the views use the platform of the flow run. The option must also go in
``MAKEFLAGS`` on the command line, because make does not pass ``-o`` on to the inner make of
``views``::

    stamp=$PWD/build/platform/asap7_7m/derived.stamp
    make -o $stamp views MAKEFLAGS="-o $stamp"
    make -o $stamp pin-table PIN_TABLE_SOURCE="the routed block of commit 31d9cc7"

Every step but the copies of the GDS and the netlist ran again, and every check passed, in 45 s on
4 threads. The two copies already in ``build/views`` are byte-identical to ``6_final.gds`` and
``6_final.v`` of the database. The second command wrote the pin table of ``doc/integration.rst``
from the new abstract.

.. list-table::
   :header-rows: 1

   * - step
     - 88c0c00, s
     - 31d9cc7, s
   * - abstract, then its supply pins and obstructions
     - 0.6 and 0.6
     - 0.60 and 0.49
   * - reference registers (SS)
     - 8.4
     - 6.47
   * - timing model and parasitics at SS, TT and FF
     - 8.0, 7.7 and 9.1
     - 6.88, 6.84 and 7.11
   * - cell models and chain trace of the netlist
     - 7.6 and 3.1
     - 5.25 and 2.15
   * - layer check of the GDS and the abstract
     - 3.3
     - 2.71
   * - model check at SS, TT and FF
     - 0.3 each
     - 0.21, 0.24 and 0.21
   * - boundary timing of ``func`` and ``shift`` at SS
     - 2.8 and 2.2
     - 2.10 and 1.43

The model check compared the same eight arcs (``build/views/reports/model_check_*.txt``). Setup
and hold agree to 0.01 ps, and the clock-to-output delays differ by up to 0.75 ps. Values in ps,
tolerance 2 ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS model
     - SS report
     - TT model
     - TT report
     - FF model
     - FF report
   * - ``afe_data[0]`` setup to ``clk_afe``
     - 19.78
     - 19.78
     - 7.12
     - 7.12
     - 3.66
     - 3.66
   * - ``afe_data[0]`` hold to ``clk_afe``
     - 17.64
     - 17.64
     - 19.88
     - 19.88
     - 19.93
     - 19.93
   * - ``sb_soft[0]`` from ``clk_core``, late
     - 550.87
     - 550.36
     - 378.42
     - 378.18
     - 281.13
     - 280.82
   * - ``sb_soft[0]`` from ``clk_core``, early
     - 518.83
     - 518.86
     - 359.45
     - 359.47
     - 268.77
     - 268.78
   * - ``s_axi_wdata[0]`` setup to ``clk_axi``
     - -103.56
     - -103.56
     - -82.29
     - -82.29
     - -64.27
     - -64.27
   * - ``s_axi_wdata[0]`` hold to ``clk_axi``
     - 226.95
     - 226.95
     - 165.52
     - 165.52
     - 129.38
     - 129.38
   * - ``s_axi_rdata[0]`` from ``clk_axi``, late
     - 577.67
     - 576.92
     - 389.49
     - 389.26
     - 283.66
     - 283.52
   * - ``s_axi_rdata[0]`` from ``clk_axi``, early
     - 538.84
     - 539.06
     - 369.97
     - 370.36
     - 273.04
     - 273.18

The checks and the sessions gave, against the views of 88c0c00:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check or figure
     - 88c0c00
     - 31d9cc7
   * - supply pins of the abstract (M7 straps)
     - 64 VDD and 65 VSS, 0.416 um, pitch 4.48 um
     - 90 VDD and 90 VSS, 0.288 um, pitch 3.2 um
   * - sources of ``[power]`` on a strap of their rail
     - all 82 VDD and 87 VSS
     - all 132 VDD and 134 VSS
   * - abstract read by OpenROAD
     - 199 signal pins and the two supply pins, 38 kB
     - 199 signal pins and the two supply pins, 40 kB
   * - layer check
     - PASS
     - PASS, 6 files hold nothing above M7
   * - chain trace
     - 16 chains, 18,595 scan flops
     - PASS, 16 chains hold 18,595 of 18,595 scan flops
   * - model check, largest difference
     - PASS at all corners, 0.8 ps
     - PASS at all corners, 0.75 ps
   * - worst slack of the model sessions, setup and hold
     - SS +60.8 and +55.8, TT +312.7 and +36.1, FF +411.5 and +23.1 ps
     - SS +57.3 and +56.3, TT +307.5 and +36.3, FF +410.1 and +22.7 ps
   * - boundary timing at SS, setup and hold
     - ``func`` +60.8 and +55.8, ``shift`` +513.5 and +55.8 ps
     - ``func`` +57.3 and +56.3, ``shift`` +520.0 and +56.3 ps, TNS 0

The reference registers are ``u_golay.u_stage3.g_lanes.u_delay_odd.line[1][13]$_DFFE_PP_`` for
``clk_core``, ``u_axi_regs.s_axi_rdata[9]$_DFFE_PP_`` for ``clk_axi`` and
``u_afe_fifo.storage[3][42]$_DFFE_PP_`` for ``clk_afe``.
Both boundary sessions warn that the three reset ports have no input delay, as intended, because
the crossing constraints bound them with ``set_max_delay``. The worst hold at FF fell by 0.4 ps,
and at SS the AXI setup arc rose by 4.5 ps and the hold arc fell by 11.7 ps. All slacks of the
sessions are without derates.

The checks were not run again on bad inputs, so they rest on the failures recorded above. What the
earlier record lists as not checked still holds for these views.
