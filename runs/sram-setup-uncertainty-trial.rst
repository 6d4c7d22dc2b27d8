SRAM setup uncertainty at the clock tree and global route
=========================================================

``flow/margins.tcl`` gives the SRAM clock pins a hold uncertainty of 23 ps at the clock tree and global route stages.
A pin's uncertainty replaces the clock's, so those pins are timed there with no setup uncertainty at all, 38 ps short
of the SDC. Only the routed ECO sets it back. We tried the stages with both set, to see what the repair before routing
leaves at the SRAM inputs once it sees them as sign-off does.

Trial
-----

A copy of commit 0f8675b with ``sram_hold_margin`` changed to

.. code-block:: tcl

   set pins [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "name == clk"]
   set_clock_uncertainty -hold [expr {8 + $extra_ps}] $pins
   set_clock_uncertainty -setup 38 $pins

ran ``flow/cts.tcl``, ``flow/cts_shift.tcl`` and ``flow/groute.tcl`` at ``-threads 8`` from release 1.0.1's
``4_place.odb`` (623 s, 193 s and 686 s on cores 8 to 14, beside that build). Both builds were then timed in one
session each with the global route's parasitics and the margins of ``flow/groute.tcl`` (``sram_hold_margin 15``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``6_groute``, slow corner
     - Release 1.0.1 build (uncertainty lost)
     - Trial (38 ps set)
   * - Worst setup slack
     - -22.6 ps
     - -50.1 ps
   * - TNS
     - -31.9 ps
     - -1,323.1 ps
   * - Failing setup endpoints
     - 2
     - 55, 51 of them SRAM pins

The worst path is the same in both. ``u_ingress.hold_valid_q[1]`` drives the write data of bank group 1 through a chain
of seven repair buffers (``place14846`` to ``place14840``, BUFx2 to BUFx5, fanouts of 13, 2, 3, 15, 53, 60 and 42)
that takes about 1,000 ps from the flop's output to the last buffer. In the release 1.0.1 build the path also carries
two hold cells (``hold16743`` and ``hold22592``, 270 ps), which the clock tree and global route stages' hold repair put
there because the path looked 38 ps better than it is. In the trial the hold cell went before the chain instead
(``hold22749``, 104 ps) and the path ended 50 ps short.

Result
------

Setting the setup uncertainty alone does not close these paths before routing. The global route repair sees them and
cannot shorten the buffer chain of a select signal whose loads run the height of the bank column. The fifth A0 build
and release 1.0 closed them only in the routed ECO. A build that restores the uncertainty needs a buffer tree for the
hold-register valid signals that reaches each bank directly. The trial also shows that the hold repair still puts a
hold cell on such a path when the uncertainty is set, so the hold margin at the SRAM inputs needs a look in the same
build. This trial changed no committed file, and release 1.0.1 is built without it.
