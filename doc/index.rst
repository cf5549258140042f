Balsamroot-TRN
==============

Balsamroot-TRN is the DDR5 read-alignment and training engine of one RDIMM channel, a flat block on ASAP7 at 1.05 GHz with about 50,000 instances and 15 SRAM macros.
It aligns twenty PHY lanes into 640-bit read beats for the memory controller and trains write delay, Vref and DFE taps per DQ.

.. toctree::
   :maxdepth: 2

   specification
   interface
   sequencer
   design_review
   integration
