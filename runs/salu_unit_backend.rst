.. ============================================================================
.. salu_unit_backend.rst  --  unit from placement to GDS and sign-off
.. ============================================================================

=====================================
Unit back end: grid, trees and routes
=====================================

The unit partition was taken from placement through its clock trees,
routing, fill, GDS and views, and signed off whole. All runs are of the
working tree on commit baa945f, with ``make unit-route`` (four threads) and
``signoff run signoff/salu_unit.toml -j 8``. The flow adds the stage
``flow/salu_unit/route.tcl`` (global and detailed route, fill) and a GDS
merge by KLayout with the platform's layer map, in which the macro stays an
empty cell.

Supply grid
===========

The first grid, derived from the mean current density, dropped 4.4% on
each net in a static analysis with sign-off's resistances and every input
toggling. Its voltage map showed the drop rising and falling along every
row with the 20.736 um M5 pitch, by up to 18 mV on the top datapath rows
under the macros, where the banks' registers and pin drivers draw 16 times
the mean rail current. At the straps themselves 13 mV remained, from one M2
to M5 stack (20 ohm) carrying up to 0.42 mA and one M5 to M6 via (5.9 ohm)
up to 1.7 mA. Rail ends beside the macros hung up to 15 um from a strap.

Fix. The M5 pitch is now solved at the peak density with the stack and via
terms included (2.592 um a net), and a strap of each net stands near every
row end that has none within a quarter pitch. The derivation is in
*Labuan-SALU floorplan*, section 2.4. Sign-off then read a drop of 0.16% on
VDD and 0.17% on VSS at the workload's 14.5 mW, against 0.6%.

.. code-block:: text

   VDD: Worstcase IR drop: 1.09e-03 V   Percentage drop  : 0.16 %
   VSS: Worstcase IR drop: 1.20e-03 V   Percentage drop  : 0.17 %

Clock trees and hold
====================

The banks' clock pins are taken off before the tree and each bank gets a
BUFx8 of its own, since most registers sit behind clock gates and no leaf
net of theirs may clock a bank. Fed from a leaf of the ungated tree, with
the buffers placed by the legalizer below the macro row 33 um from the
pins, the banks were clocked up to 230 ps after their registers and hold
repair began at -141 ps on the write data pins. The channels' density
limits, which served only the global placement, had kept every cell out of
the channels, and are now removed after placement. Fed from the root
buffer's net and fixed in the channel beside their pins, the banks are
clocked 20 ps ahead of their registers at SS, and 40 hold buffers serve
all bank inputs.

The flow frees ``scan_en`` and ``test_mode`` for layout and timed them from
the clock's source, so hold repair padded the whole enable tree by the
tree's latency (160 ps) and stopped at its buffer limit. They now count
from the registers' mean arrival like every port.

.. code-block:: text

   before:  0 | ... | -162.112 | -84828.528 | u_pipe.stage5_old\[18\]$_DFF_P_/SE
            Inserted 1599 hold buffers (limit reached)
   after:   0 | ... |  -36.472 |  -3366.890 | u_pipe.index_port\[9\]$_SDFF_PP0_/SI
            Inserted 596 hold buffers

Routing
=======

The first detailed route left 1,071 markers, almost all on M4 at the pin
edges of banks 0, 5 and 6, where the router dropped a via on a pin 24 nm
from the end of the macro's M4 supply stripe. During routing, V3 and V4 are
now kept 0.25 um clear of each bank's pin edge, so that each pin is left on
its own M4 track, and the keep-outs go before the layout is written. The
route then closed with no marker. The first sign-off run failed
``electrical:port_buffers`` on 17 ports that met logic directly, so every
port now gets a buffer at the tree stage (``buffer_ports``).

Results
=======

The table below gives the stage figures of the final flow, in ps at SS with
hold at FF, from the stage reports (estimated wires up to global route,
extracted wires after detailed route).

======================  =======  =====  ======  ========  =====  =========
Stage                   WNS      TNS    Hold    Overflow  DRC    Area um2
======================  =======  =====  ======  ========  =====  =========
placement (ideal)       -4.0     -4.0   -10.4   --        --     3,204
clock trees, repair     +35.5    0      +10.0   --        --     3,284
global route, repair    +23.4    0      +9.95   0         --     3,308
detailed route, fill    +32.5    0      +10.6   0         0      3,308
======================  =======  =====  ======  ========  =====  =========

The table below compares the sign-off runs before and after the fixes.

=========================  =============  =============
Item                       signoff-1      signoff-2
=========================  =============  =============
setup slack                +52.9 ps       +52.9 ps
hold slack                 +9.1 ps        +10.5 ps
IR drop VDD, VSS           0.16%, 0.17%   0.16%, 0.17%
power                      14.47 mW       14.39 mW
electrical                 FAIL (17)      PASS
mutants                    FAIL (80%)     FAIL (80%)
verdict                    FAIL           FAIL
=========================  =============  =============

Signoff-2 passed 26 checks and failed only ``mutants``: the bench caught 24
of 30 mutants (80%, at least 85% required), with survivors in the BIST
compare and sequence, the stage-6 valid and the ring node's acknowledge.
That is a matter of the bench, not of the layout, and stays open. The macro's
timing is typical only (derated by 10%), so every path through a bank is an
estimate, and its power is the specification's 1.2 mW. The DRC deck ran on
36 of the die's 75 windows. The static drop was also read at every input
toggling each cycle (13.8 mW of logic, 0.41% and 0.35%), far above the
workload's 4.8 mW, and the margin there is the grid's reserve. Flat timing
of the unit inside the top was not run.
