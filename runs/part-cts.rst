Partition clock tree
====================

Three runs of ``make part-cts`` on the placed partition of run part-place-5
(40,531 cells synthesized, 46,075 placed). Each builds the tree, re-reads the
constraints with the tree built, repairs setup and then hold at SS and FF, and
is timed in a fresh session with placement parasitics. What they decided is how
the nine SRAMs (twelve clock pins, the register files have two) get their clock.

==========  =====================  ========  =======  =======  ===========  ======
run         SRAM clock pins        hold      setup    hold     hold cells   cells
                                   margin    WNS SS   WNS FF   (at SRAMs)
==========  =====================  ========  =======  =======  ===========  ======
part-cts-1  off the net, a buffer  15 ps     +14.2    +14.9    6,112        52,805
            at each pin                                        (1,893)
part-cts-2  off the net, a buffer  5 ps      +28.5    +8.1     4,850        51,398
            beside its leaf                                    (2,111)
part-cts-3  on the net             5 ps      +19.4    +5.5     3,807        50,310
                                                               (826)
==========  =====================  ========  =======  =======  ===========  ======

Hold cells are all the cells that the two repairs put in; the figure in
brackets is the share whose chain ends at an SRAM input. Slacks are in ps.

part-cts-1. We took the SRAM clock pins off the clock net before the tree, as
the stock tree builder is known to give SRAMs a tree of their own, and after the
tree gave each pin a copy of the nearest last-level buffer, placed at the pin.
The register tree came out at 277 to 303 ps of latency at SS with 26 ps of
skew, but every SRAM clock arrived about 135 ps after the registers, and hold
repair paid for that gap at the SRAM inputs::

    Clock clk
      246.8 source latency u_node_cache.fill_checked_set[4]$_DFFE_PP_/CLK ^
     -437.6 target latency u_node_cache.g_data[1].u_data_sram.u_ram/clk ^
    --------------
     -192.2 hold skew

The SRAM clock pins sit at the north end of the SRAMs' pin edges, 53 to 113 um
from the nearest last-level buffer that is not behind a clock gate (the logic
next to them is mostly the gated fill path). The copy placed at the pin drove
a long input wire from the level above.

part-cts-2. The copy went beside the leaf it copies, so its input stayed short
and the long wire moved to its output: 104 ps of wire delay at FF into the data
SRAM's 25 fF clock pin, with a 239 ps slew. The SRAMs were still about 110 ps
late at FF. Lowering the hold margin from 15 to 5 ps in the same run took about 1,500
cells off the registers' share.

part-cts-3. We left the SRAM clock pins on the clock net. The layout tool's tree
builder takes them as sinks like the registers and balances them with the
registers: against the registers' mean arrival (297.0 ps at SS, 161.7 ps at FF)
the SRAM clock pins are -6.4 to +13.6 ps off at SS and +1.5 to +19.0 ps at FF,
and the SRAM share of the hold cells fell to 826. The stage now checks this
after every tree and stops when an SRAM clock pin is more than 30 ps from the
mean at either corner, so a tree builder that splits the SRAMs off is caught.

Against the design review's estimate of about 1,300 SRAM inputs with several
delay cells each, the SRAMs took 826 cells. Most hold cells now sit in front of
registers: 1,522 at scan inputs (an SI pin is driven straight by the previous
flop's QN) and 1,389 at data inputs. The global spread of register clock
arrivals is 78 ps by the timer with derates; the tree's own skew is 23.5 ps.

Not checked here: the clock tree on routed wires (see the routing record) and
the scan shift mode, whose hold paths are the same wires at a slower clock.
