Hand-off views of A0, second build
==================================

Before this run the flow wrote the netlist, the abstract, one SPEF under two names and the functional SDC inside
``flow/finish.tcl``, and only slow and fast timing models. The SDC could only be had by running fill again, there was no TT
model and no shift SDC, and the committed repository held none of the views.

We moved every view into ``make views``, which reads only ``6_final.odb``, and ran it at commit 306390d on a copy of the
second A0 build's final database (``make final`` at ec49e25), with ``THREADS=2`` and ``-j2``.

.. code-block:: text

   handoff/hekla_aob.v: 28 s
   handoff/hekla_aob_ss.spef: 50 s
   handoff/hekla_aob_ss.lib: 80 s
   handoff/hekla_aob_tt.lib: 84 s
   handoff/hekla_aob_ff.lib: 92 s
   handoff/hekla_aob_func.sdc: 151 s
   handoff/hekla_aob_shift.sdc: 129 s

The whole target took about 6.5 minutes. The largest session is the SDC's, with three corners and their parasitics
loaded, at 4.0 GB. A timing model takes 1.9 GB and the extraction 0.8 GB.

Findings
--------

- The kit's extraction rules hold one model (``DensityRate 1 0``), so the SPEF is the same for every corner. The SPEF that
  ``scripts/extract_spef.tcl`` writes from the saved database equals the one that ``flow/finish.tcl`` wrote in its own session
  apart from the date line, so extracting after the database is read again loses nothing.
- The netlist and the abstract are byte-equal to those of ``flow/finish.tcl``, and the SS and FF models to the former slow and
  fast ones apart from the library name.
- A second ``make views`` in a fresh build folder on the same database gave byte-equal netlist, LEF, Liberty and SDC files.
- With three corners loaded, ``write_sdc`` repeats each SRAM derate once per corner's copy of the SRAM library.
  ``flow/views_sdc.tcl`` drops the repeats.
- ``flow/finish.tcl``, which now writes only the database, the DEF, ``6_final.spef`` and its report, was run on a copy of
  the same build's ``6_eco.odb`` (3.5 minutes at 2 threads, 3.5 GB). Its database, DEF and report are byte-equal to those of
  the build, and ``make port-skew`` reads the renamed SPEF files (56.8 ps at SS and 51.1 ps at FF in mode ``func``, as before).
- The reference pin of the port delays is now chosen over SS, TT and FF together. It moved from
  ``u_range_table.entry_fields[25]`` (SS and FF) to ``u_range_table.entry_fields[2323]``.

Delivered views read alone
--------------------------

To see that an integrator needs nothing else, the delivered ``hekla_aob.v``, the SPEF of the corner and the delivered SDC were
read into OpenSTA (``sta``, no OpenROAD database) with the kit's cell and SRAM libraries of one corner in each session. The
script was a scratch file in the build folder and is not kept. In mode ``shift`` the case on ``scan_en`` was removed after
reading, as ``scripts/corner_timing.tcl`` does, so that the gated flops are timed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Mean clock arrival (ps)
   * - func SS
     - -13.5 (6 endpoints, -48.5 in all)
     - 0.3
     - 437.7
   * - func TT
     - 155.9
     - 2.8
     - 330.7
   * - func FF
     - 200.6
     - -5.9 (3 endpoints, -11.9 in all)
     - 271.1
   * - shift SS
     - 1,180.4
     - 0.3
     - 437.7
   * - shift FF
     - 1,213.5
     - -5.9 (3 endpoints)
     - 271.1

The full sign-off run of this build read -13.5 ps setup at SS (7 endpoints, -49.5 ps in all) and -5.9 ps hold at FF on 3
endpoints (runs/signoff-a0-build2.rst). The same netlist read with ``constraints/hekla_aob_func.sdc`` instead, which picks its
reference pin at SS alone, gives -13.5 ps on 6 endpoints and -45.6 ps in all, so the single reference pin costs 2.9 ps of
total slack at SS and nothing at the worst endpoint.

``check_setup`` reports the same two items with the delivered SDC as with the project's own: ``rst_n`` and ``cfg_rst_n`` have
no input delay, since only ``set_max_delay`` bounds them, and the D pins of the two first synchronizer stages are
unconstrained for the same reason.

Rebuilt check
-------------

``signoff run signoff/hekla_aob.toml --only rebuilt -D build=...`` passed 6 of 6 items on the build that ``handoff/`` was
copied from. On copies of the built views in a scratch folder it failed as it must:

.. list-table::
   :header-rows: 1

   * - Change to the built copy
     - Result
   * - one byte of ``hekla_aob.lef`` (``SIZE 108.324`` to ``108.325``)
     - fail, differs
   * - one byte of ``hekla_aob_func.sdc`` (an input delay of 625 to 626)
     - fail, differs
   * - one value of ``hekla_aob_ss.lib`` (681.12250 to 781.12250 ps)
     - fail, 1 entry differs
   * - ``hekla_aob_shift.sdc`` removed
     - fail, 2 files committed and 1 built
   * - one value of ``hekla_aob_ss.lib`` (681.12250 to 681.12259 ps)
     - pass, within the check's 1% or 0.5 ps

Not checked
-----------

- The views were not read into a chip-level flow, and the timing models were not compared arc by arc with the netlist.
- A Liberty change within 1% or 0.5 ps passes the rebuilt check, as the check intends.
- The committed views are from the second A0 build. The final closed database will need ``make views handoff`` again.
