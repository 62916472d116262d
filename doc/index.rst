.. ============================================================
.. index.rst  Contents of the WDC documents
.. ============================================================

==========================
WDC Weight Decompressor
==========================

The WDC block decodes compressed INT8 weight tiles for an edge NPU in ASAP7 at
1.0 GHz, with six engine partitions and a top. Its documents are listed below.

=====================================  ==========================================
Document                               Content
=====================================  ==========================================
WDC Weight Decompressor Specification  Design, data format, units, clocks and
                                       resets, floorplan, power, test, timing
                                       and sign-off
WDC Interface                          Ports, registers, TAP and the ordering
                                       rules of every shared resource
WDC Integration Notes                  Clocks, resets, power, pins, scan, BIST
                                       and software loading at chip level
WDC Results                            Timing, port budgets, power and IR drop,
                                       scan and BIST results of both levels
WDC Design Review                      Failing cases found in the plan, their
                                       fixes and the runs that cover them
WDC Tile Protocol Model Checks         Model checks of the request, dispatch,
                                       release and return protocol
=====================================  ==========================================
