Placed timing closed in the RTL
===============================

After the first placements (record "First placement of the design") the worst paths were logic depth in the drain and the
atomic queue, not placement, so the next two runs changed the RTL and kept the flow as it was. Each was run with
``make place`` (THREADS=4) from synthesis to detailed placement at SS, with scan flops, clock gates, 5% derates and 38 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 10 20

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Entries
     - Commit
   * - First complete RTL, after the flow fixes
     - -783.2
     - -1,298.7
     - 81,926
     - 192
     - c5773fd
   * - Drain fill path, ready after acknowledgments, 128 entries
     - -273.8
     - -176.5
     - 61,826
     - 128
     - 144781a
   * - Split atomic-queue muxes, one-hot table read select, parallel header sums
     - -2.8
     - -0.0036
     - 61,779
     - 128
     - 792e551

The first round removed the high-fanout prefetch select (the prefetch buffer became a shift register with a fixed head)
and made the drain's field stage the only source of the window. The worst path then ran from the atomic queue's send
pointer through a shared 64:1 slot mux and the tag fold into the next-head register:

.. code-block:: text

   Startpoint: send_seq[0]$_SDFF_PN0_
   Endpoint: next_line[4]$_DFFE_PP_
        -273.80   slack (VIOLATED)

The second round gave the fetch and the send their own muxes, each selected from its own pointer register, turned the
table read select into a registered one-hot vector, reduced the readable check to the sign of one difference, split the
header decode's end-line and beat-count sums so that the low carry only selects, and loaded the range-entry fields one
cycle after the handshake (valid and epoch still load at the handshake edge, so the write is in the next cycle's check).
The last placement left these paths at the top:

.. code-block:: text

   fab_ack_id[1] -> u_ingress.ready_q                          -2.8
   u_drain.written_slot[12] -> group 1 bank 0 SRAM address     -0.8
   tl_hdr_data[8] -> event_page_err                             2.9

The same run left five slew violations, the worst on ``u_ingress.staged_frame_q[6]/D`` (545 ps against 320 ps), and one on
the SETN pin of the data port-enable flop (354 ps). They are for the repair after the clock tree. Hold, routing and the
clock tree were not run on this netlist in these runs.
