Seven-metal kit check
=====================

The block routes on M2 to M7, so the flow runs on a copy of the installed
ASAP7 platform that ends at M7. ``make kit`` runs ``kit/make_kit.py``, which
copies ``$FLOW_HOME/platforms/asap7`` to ``build/kit/asap7_7m`` and removes
V7, M8, V8, M9, V9 and Pad with every via, via rule, track, RC line, KLayout
layer entry, DRC rule and extraction table that names them. It then runs
``kit/check_kit.py`` on the copy. The check parses the technology LEF for its
routing layers, scans every text file of the copy for a name above M7 (and
the extraction rules for a metal number above 7), and reads
``MAX_ROUTING_LAYER`` from the platform settings.

Check on the stock platform
---------------------------

The check was run once on the unmodified platform to show that it fails
(``python3 kit/check_kit.py $FLOW_HOME/platforms/asap7``, exit 1)::

   check_kit: /opt/orfs/flow/platforms/asap7
   MISS top routing layer is M7: M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad
   MISS no layer, via or setting above M7: 221 lines
        KLayout/asap7.lyp:1343: <name>75   / 0     V7 drawing</name>
        KLayout/asap7.lyp:1360: <name>75   / 4     V7 blockage</name>
        ...
        KLayout/asap7.lyt:24: <layer-map>layer_map('BOUNDARY : 100/0';'M1 : 19/0';...
        ... and 201 more
   ok   MAX_ROUTING_LAYER is M7: M7
   check_kit: FAIL (2 misses)

Check on the derived copy
-------------------------

``make kit`` on the same installation removed 12 LEF blocks (six layers,
three vias, three via rules), 3 track lines, 2 via RC lines, 8 KLayout
connection and symbol lines plus the layer map entries, 19 layer property
entries, 58 DRC deck lines and 197 extraction tables, and dropped the
LibreLane set-up, which this flow never reads::

   check_kit: build/kit/asap7_7m
   ok   top routing layer is M7: M1 M2 M3 M4 M5 M6 M7
   ok   no layer, via or setting above M7: 0 lines
   ok   MAX_ROUTING_LAYER is M7: M7
   check_kit: PASS (0 misses)

What is not checked
-------------------

The binary GDS and Liberty files are not scanned, since they name no routing
layer. The trimmed extraction rules (``LayerCount 7``) have not yet been
read by OpenRCX, because no stage up to placement extracts parasitics.
