Sign-off run of A0, second build
================================

``signoff run signoff/hekla_aob.toml -j 8 --record`` was run once on the database that ``make final`` built at commit
ec49e25 (RTL of commit 7043346, ECO stage included). It took 1,265 s, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN hekla_aob (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Against the first A0 build (runs/signoff-a0.rst), routing, DRC, the drop and the clock checks now pass:

.. list-table::
   :header-rows: 1

   * - Check
     - A0, first build
     - A0, second build
   * - routing
     - 39 spacing violations
     - 0 router violations, no open or short
   * - drc
     - 17,246 V6.S.1-2-3 markers
     - pass
   * - ir
     - VSS 234.9%, VDD 209.6%
     - VSS 1.35%, VDD 1.30%
   * - clocks
     - clock slew 114.7 ps at TT, port skew 65.7 ps
     - clock slew 43.2 ps, port skew 56.8 ps at SS
   * - slack
     - setup -57.4 ps (56), hold FF -21.7 ps (172), TT -4.1 ps
     - setup -13.5 ps (7), hold FF -5.9 ps (3)
   * - electrical
     - 357 slew pins at SS, 87 unbuffered ports
     - 22 slew pins at FF (scan_en at clock-gate SE pins), ports buffered
   * - power
     - 76.3 mW
     - 79.5 mW

The remaining misses, as the run printed them:

.. code-block:: text

   fail setup/func/SS: -0.013479 ns (at least 0), u_header_store.read_q[2]$_SDFFE_PN0P_/QN to u_drain.fill_entry[7]$_DFFE_PP_/D; 7 of 36269 endpoints miss
   fail hold/func/FF: -0.005881 ns (at least 0), operand_write_data[93]$_DFF_P_/QN to u_data_buffer.g_group[0].g_bank[0].u_bank.u_macro/wd_in[93]; 3 of 36267 endpoints miss
   fail slew/func/FF: 22 pins over; worst u_range_table.g_entry[54].u_fields_gate.u_icg/SE 0.3327 ns (at most 0.32)

The project's own checks on the same database: ``make check-floorplan CHECK_STAGE=6_final`` (all passed, SLVT 0.2%),
``make scan-shift SCAN_STAGE=6_final`` (16 of 16 chains) and ``make port-skew`` (56.8 ps at SS, 51.1 ps at FF). A sign-off
run of the same build without the ECO (``FINAL_FROM=6_route``) read setup -26.7 ps and found the 87 unbuffered ports and
the M8 markers that the ECO stage and ``flow/m8_pads.tcl`` then removed; its routing check was stopped by the kernel for
memory beside the ECO route, so it is not counted.
