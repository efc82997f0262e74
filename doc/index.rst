Latten-TTE
==========

Latten-TTE is the two-way time and phase transfer engine of a distributed
radio unit's baseband SoC, built in ASAP7 at 1.0625 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   top_datapath
   implementation
   integration
   checks
   design_review
