Baldachin-SFB
=============

Baldachin-SFB rebuilds up to eight leaf slots of one downlink port into one
contiguous band. It is a flat hard block in IHP SG13G2 at 133 MHz.

.. toctree::
   :maxdepth: 1

   architecture
   interface
   units
   constraints
   floorplan
   flow
   eco
   verification
   own_checks
   design_review
   integration
