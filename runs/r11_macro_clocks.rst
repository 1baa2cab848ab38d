====================================
r11 Macro clock buffers, scan ports
====================================

r11 takes the fixes that the r10 sign-off run called for into the flow. Each
macro clock pin gets a ``BUFx16f`` beside it, fed from the net one level
above the register leaves, in place of a place on the leaf itself.
``scan_in`` is held constant in func and ``scan_out`` is gated by
``scan_en``, and the flow releases both for its hold repair. The run started
from synthesis, because the project SDC is a dependency of every stage.

Placement met setup by +3.0 ps and hold by +0.3 ps with 7.4% SLVT. The
project's clock report on the clock tree database, with parasitics estimated
from placement, puts every macro clock pin within 28 ps of the register mean
at SS, where r10's tree gave up to 72 ps on the same estimate::

    u_hist_store.g_bank[0].u_sram.u_macro/clk      clk      clk             488.4      +27.8
    u_offset_table.g_bank[0].u_sram.u_macro/clk    clk      clk             488.1      +27.5
    u_offset_table.g_bank[2].u_sram.u_macro/clk    clk      clk             462.8       +2.3
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean

After the tree, repair (2,381 hold buffers) left setup at +10.2 ps and hold
at +9.9 ps. Global routing found no overflow (19.4% of all tracks). The run
was stopped there, because the synthesis fix of r12 changes the netlist.

ECO trial on r10
----------------

The ECO stage was tried on the routed database of r10 with four threads and
the flow's 10 ps margins. Repair on its extraction inserted 89 hold buffers
and resized one cell, with every other cell locked. Detailed routing then
treated the whole design again: after 60 minutes its first iteration stood
at 30% with 1,409,101 markers, and the trial was stopped::

    [INFO FLW-0941] eco: 90 new or resized cells, 134649 cells locked
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 1409101 violations.

The ECO stage now repairs only endpoints that miss on the extracted layout
(margins 0 unless ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` is set), and
routes only when a cell was added or resized. A routed ECO on this design is
not usable yet.
