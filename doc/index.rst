Montijo-ORX
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   integration
   design_review
