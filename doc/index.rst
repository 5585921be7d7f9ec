Barberry-EXC
============

Barberry-EXC is a DRM exciter in IHP SG13G2. It turns the content server's
multiplex into a direct-RF signal for an external 16-bit DAC at 86.4 MS/s,
for robustness modes A and B and spectrum occupancies up to 20 kHz, with the
carrier anywhere from 0.15 to 26.1 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   pinout
   floorplan
   scan
   verification
   design_review

Data path
---------

Each unit's arithmetic, word formats and latencies are given in its own
chapter.

.. toctree::
   :maxdepth: 1
   :glob:

   datapath/*
