Flow bring-up on a stand-in netlist
===================================

We built the flow on a stand-in for the data plane, with the real top, wrappers, lanes, GHASH and
control plane of that hour, before the data plane synthesized. The run (build/flow-stub) reached
detailed placement and decided six things about the flow.

Platform Liberty of the single-port SRAMs
-----------------------------------------

Timing-driven global placement stopped in its first repair:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_sc_table.u_sram/A_DOUT[9] of type
   RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF.

The flow platform's copies of the 512x64, 64x64 and 256x64 Liberty files give ``A_DOUT`` a
``max_capacitance`` of ``"6.4e-14"`` in picofarads. The kit's SRAM library has ``0.064``, and the two
copies differ in that line alone, with identical LEF files. The flow now takes every macro view from
the SRAM library first. Sign-off looks in the platform first, so its configuration must name the SRAM
library's Liberty for these three macros, or the electrical check will fail every ``A_DOUT`` pin.

Bus patterns in constraints
---------------------------

``get_ports {s_axis_tdata[*]}`` inside ``read_sdc`` stops OpenSTA with ``Error: func.sdc, 17 stoi``,
while ``s_axis_tdata[0]`` and ``s_axis_tdata*`` work. The constraints use ``name*`` patterns.

Halo keep-out in global placement
---------------------------------

Cutting the rows around the macros kept legalized cells out of the halos, but global placement pulled
410 cells into them, next to the ``A_DOUT`` pins of the round-key macros. The floorplan now also puts a
hard placement blockage over every halo, and the floorplan check holds the placed database to it.

Tie cells and the scan enable
-----------------------------

Global routing warned about two nets with thousands of terminals:

.. code-block:: text

   [WARNING GRT-0281] Net _00000_ has a large fanout of 3864 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 8237 terminals.

``_00000_`` was the single tie-high cell that synthesis leaves for every reset pin of a register
without reset and every ``A_BM`` and ``A_DLY`` pin. Scan replacement now shares the loads of each tie
cell out in groups of eight in name order. Repair skipped ``scan_en`` because functional mode holds it
at 0, so the placement stages free it while they repair and hold it again for the timing reports.

Layout pictures
---------------

``save_image`` in the GUI failed under an offscreen display (``GUI-0078 Failed to write image``), and
``save_image -web`` writes the picture.

Figures
-------

======================  ==========================
stand-in run            after detailed placement
======================  ==========================
cells (logic)           50,969
flops                   8,232
WNS / TNS               -1.38 ns / -8.09 ns
utilization             53.3 % (52.0 % at start)
======================  ==========================

The worst paths read each round-key macro's ``A_DOUT`` straight into the compare logic of
``u_memory_bist`` with no register in between, which the real netlist repeats. Overflow was not
measured on this run, because the congestion report went to the log and not to the report file, which
the next run corrected.
