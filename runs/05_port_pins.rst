.. ============================================================================
.. 05_port_pins.rst : signal port pins on Metal5 at the bond pads
.. ============================================================================

====================================
Run 05: Port Pins
====================================

The routed design of run 04 is finished again with one pin per signal port,
on Metal5 at its bond pad. Cells, wires and supply pins are those of run 04,
and the netlist is unchanged. The final stage and the GDS take 26 s.

1 Cause
-------

The pad ring script places the port terminals with ``place_io_terminals``
on every pin named ``pad``, and each signal net holds two of them: the pad
cell's pin, a 70 x 3 um strip at the cell's outer edge, and the bond pad's
pin, which covers the whole 70 x 70 um pad. The kit draws both on Metal2 to
TopMetal2, and the terminals were put on TopMetal2. The router's checker
takes a single pin on a signal port and stopped at the first one read::

    [ERROR DRT-0302] Unsupported multiple pins on bterm adc_i[0]

The sign-off limits keep signal nets, ports included, at Metal5 or below,
so the same DEF also gave ``54 nets above Metal5``. Each supply port has
six pins on TopMetal2, one per bond pad, which the limits and the checker
both accept.

2 Change
--------

The hook ``flow/port_pins.tcl`` runs before the final report, so the final
database, the DEF and the GDS streamed from it all carry its pins. It
removes the pins of each signal port and adds one on the Metal5 rectangle of
the bond pad's pin, 70 x 70 um centred on the bond pad. The kit's bond pad
draws Metal5 and its vias over the whole pad, so the pin lies on drawn
metal that the pad cell's pin abuts. Supply ports are left as they are.
The hook stops with FLW-0961 when a port's net holds other than one bond
pad shape on Metal5, as it did on a database whose tdo bond pad had been
taken off its net.

The hook is named on the make line of the final stage, not in
``flow/config.mk``. That file is an input of every stage's stamp, and an
edit to it reruns the flow from the floorplan.

3 GDS Labels
------------

ORFS's layer map streams a Metal5 pin to 67/0 and 67/2 and its name to
67/25. These are the layers that the kit's KLayout LVS reads as
``metal5_pin`` and ``metal5_text`` and that Magic's GDS input reads as
``MET5PIN`` and ``MET5TXT``, so nothing is copied to another datatype. The
layer counts of the top cell are given below.

============== ========== ==========
Layer          Run 04     Run 05
============== ========== ==========
67/2 pins      0          54
67/25 labels   0          54
134/2 pins     132        24
134/25 labels  132        24
============== ========== ==========

The 24 pins left on TopMetal2 are the supply pins.

4 Results
---------

The checks below were run by sign-off on the final DEF and GDS of run 04
and on those that the new final stage wrote.

================== =============================== ===============================
Check              Run 04                          Run 05
================== =============================== ===============================
routing, rules     openroad exited with 1          0 violations
                   (DRT-0302)
routing, top layer 54 nets above Metal5            0 nets above Metal5
routing, others    pass                            pass, 0 of 68,722 nets open,
                                                   0 shorts
antenna            pass                            pass
macros             15 of 15                        15 of 15
grid               11 of 11                        11 of 11
placement, legal   region placement (6)            region placement (6)
lvs                27 of 27, 58 ports              27 of 27, 58 ports
================== =============================== ===============================

5 Open Points
-------------

The placement check fails on both DEFs for the six cells of ``tdo_group``
(``u_tdo/u_data``, ``u_tdo/u_enable``, ``u_tdo/u_clock_inv``,
``small_clock_buf16388``, ``rebuffer16394`` and ``rebuffer16395``)::

    [WARNING DPL-0008] Region placement check failed (6).

Every one of them lies inside ``tdo_region``, (360, 2065) to (400, 2105),
and the placer's ``check_placement`` is clean on the databases of placement,
clock tree, global route and routing. The region's lower and upper edges
cut through the rows that start at 2063.88 and 2101.68 um, which may be
what OpenROAD's check objects to. The cause has not been confirmed.

DRC was not rerun on the new GDS, whose metal is that of run 04. The filled
GDS was made from the GDS of run 04 and has to be made again. The layout tool's
extraction of the pad nets was not tried with the new pins.
