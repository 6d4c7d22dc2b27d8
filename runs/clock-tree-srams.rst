Clock tree: where the SRAMs join it
===================================

The clock stage takes the eleven SRAM clock pins off ``clk`` before the tree is built and connects each
one to a leaf net of the register tree afterwards. The first version picked leaf nets by name
(``clknet_leaf_N_clk``) and took the one whose driver lay nearest.

Cause
-----

The tree builder splits ``clk`` into two trees. The 261 clock gates form one of them, and the 3,419
flops without a gate form the other, on a net it calls ``clk_regs``:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 261 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3419 sinks.

The leaves named ``clknet_leaf_N_clk`` belong to the clock-gate tree. They end at the gates' clock
inputs, ahead of the gated subtrees, so the SRAMs were clocked up to 230 ps before the flops. The
64x256 in the north-east corner also got an 84 um stub, because the driver was the only pin measured.

Fix
---

Leaf nets are now found by their loads: a net with at least one flop clock pin whose driver chain
reaches ``clk`` through buffers only. The nearest pin of such a net (driver or load) decides. The
stubs are now 2.6 to 13.7 um long.

.. list-table::
   :header-rows: 1

   * - SRAM hook-up
     - SRAM clock at SS (ps)
     - flops at SS (ps)
     - longest stub (um)
   * - leaf by name, nearest driver
     - 233 to 441
     - 405 to 573, mean 465
     - 83.8
   * - leaf of the ungated register tree, nearest pin
     - 481 to 516
     - 405 to 535, mean 460
     - 13.7

Both rows are from the placement estimate after the tree (``set_wire_rc -clock -layer M5``), before
timing repair. The ungated flops came out at 452 to 512 ps and the gated ones at 405 to 535 ps.
The spread of the gated flops is what the port registers are held to (62.5 ps from the mean at
1,250 ps). It is measured on the routed design by ``make port-skew``.
