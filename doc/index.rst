.. ============================================================
.. index.rst  Contents of the WDC documents
.. ============================================================

==========================
WDC Weight Decompressor
==========================

The WDC block decodes compressed INT8 weight tiles for an edge NPU in ASAP7 at
1.0 GHz, with eight engine partitions and a top. Its documents are the
following:

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
