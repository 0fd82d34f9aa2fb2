suhail-tr
=========

suhail-tr is the timing recovery and lane deskew block of a coherent receiver
DSP, built on ASAP7 at 1.0625 GHz as eight lane partitions under one top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
