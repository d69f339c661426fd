Tamarisk-NHU
============

.. toctree::
   :maxdepth: 2

   specification
   spare_groups
   interface
   integration
   design_review
