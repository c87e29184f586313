===================
Seven-metal stack
===================

The product uses seven metal layers, while the installed ASAP7 kit
describes nine. We do not keep an edited copy of the kit. A build-time
script, ``flow/trim_stack.py``, reads the installed kit and writes a
trimmed platform into the build folder, and ``flow/check_stack.py``
checks the result against the kit. Both need only Python 3 and its
standard library, and both take under a second.

The layout is made on the trimmed platform, and sign-off reads the same
technology and cell LEFs. Signals route on M2 to M7, clocks on M4 to M7,
and the power grid uses M1, M2 and M5 to M7.


Running it alone
================

With the kit at ``$FLOW_HOME/platforms/asap7``::

    python3 flow/trim_stack.py --kit $FLOW_HOME/platforms/asap7 --out build/platform
    python3 flow/check_stack.py --kit $FLOW_HOME/platforms/asap7 --platform build/platform

``--kit`` defaults to ``$FLOW_HOME/platforms/asap7`` (``/opt/orfs/flow``
when FLOW_HOME is not set) and ``--out`` to ``build/platform``.
``make platform`` runs both steps into the build folder. The script
prints the layers that it took out::

    trim_stack: /abs/path/build/platform without M8 M9 Pad V7 V8 V9

and the check prints one line per check and ``check_stack: 10 passed, 0
failed``. The check exits 1 when any check fails or a file cannot be read.

The KLayout technology file of the trimmed platform names the trimmed
technology LEF and its own folder by absolute path. Build the platform
where it will be used. A moved platform fails the check's KLayout test.


What it reads
=============

The script reads these files of the kit and stops with ``trim_stack:
missing PATH`` when one is absent:

- ``lef/asap7_tech_1x_201209.lef``, the technology LEF
- ``openRoad/make_tracks.tcl``, ``setRC.tcl``, ``fastroute.tcl`` and
  ``config.mk`` (for MIN_ROUTING_LAYER and MIN_CLK_ROUTING_LAYER)
- ``KLayout/asap7.lyt`` and ``KLayout/asap7.lyp``
- the 28-track cell LEF and GDS of the R, L and SL libraries (220121a),
  their NLDM Liberty at SS, TT and FF, and the LEF and Liberty of
  fakeram7_128x64

A line in the tracks file that is not a ``make_tracks`` command also
stops it, because the script cannot tell what such a line would do.


What it removes
===============

The layers removed are every routing and cut layer that the kit's
technology LEF lists after M7: M8, M9, V7, V8, V9 and Pad. The script
finds them from the LEF's layer order, not from a list of names.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Output
     - Change against the kit
   * - ``lef/asap7_tech_7m.lef``
     - layers M8, M9, V7, V8, V9 and Pad taken out, with every VIA and
       VIARULE that names one of them (VIA78, VIA89, VIA9Pad, M8_M7,
       M9_M8 and Pad_M9)
   * - ``openRoad/make_tracks.tcl``
     - the M8, M9 and Pad track lines taken out
   * - ``setRC.tcl``
     - the V7 and V8 resistance lines taken out
   * - ``fastroute.tcl``
     - the kit's routing-layer variables filled in, signals M2 to M7 and
       clocks M4 to M7, with the kit's adjustment of 0.25 on M2 to M7
   * - ``KLayout/asap7.lyt``
     - the layer-map entries of GDS layers 75, 80, 85, 90 and 95 (V7, M8,
       V8, M9, V9 with their labels and pins), their connections and
       symbols taken out, and the LEF and base path pointed at the
       trimmed platform
   * - ``KLayout/asap7.lyp``
     - the display entries of those GDS layers taken out

The floorplan sets the same routing layers (signals M2 to M7, clocks M4
to M7) in the database, so every later stage keeps them.


What it leaves unchanged
========================

- The text of layers M1 to M7 and V0 to V6 in the technology LEF, and
  every rule in them (widths, pitches, spacing tables, resistance).
- The cell LEF, GDS and Liberty and the fakeram7_128x64 LEF and Liberty,
  which are copied byte for byte. A copy is skipped when the target is
  already there with the same size and a later time.
- The kit's DRC deck (``drc/asap7.lydrc``). The script neither copies
  nor edits it. Sign-off runs it as installed, M8 and M9 rules included,
  and on a GDS with nothing on layers 75 to 95 those rules find nothing.
  The kit has no LVS deck, and sign-off's LVS traces the GDS's metal and
  vias to the cells' pins. Both passed in the second whole sign-off (run
  record Second whole sign-off, on the closed route).
- The kit itself, which is only read.


How it is checked
=================

``flow/check_stack.py`` parses the trimmed files and compares them with
the kit. Its checks are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - lef routing layers
     - the routing layers are exactly M1 to M7, in order
   * - lef cut layers
     - the cut layers are exactly V0 to V6, in order
   * - lef directions and pitches
     - each metal has the kit's direction and pitch
   * - lef layers unchanged from the kit
     - the text of every kept metal and cut layer equals the kit's
   * - lef nothing above M7
     - no via or via rule uses a missing layer, and no removed layer is
       named anywhere in the file
   * - cell and macro lefs
     - the cell and SRAM LEFs are there and use only layers that the
       trimmed technology LEF defines
   * - tracks
     - tracks exist for M1 to M7 only, at the layers' pitches
   * - rc
     - resistance and capacitance are given for M1 to M7 and V1 to V6
       only
   * - routing layers
     - signals route on M2 to M7, and no range goes above M7
   * - klayout
     - the layer map, connections and symbols name no removed layer, every
       metal from M1 to M7 connects to the next, the layer properties keep
       no removed GDS layer, and the technology names the trimmed LEF

``make platform`` runs the check after the script, and CI runs ``make
platform`` on every landing. Sign-off adds its own judgement of the
layout: no net above M7 (its routing check), the kit's DRC deck and its LVS on
the GDS.
