WQE cache
=========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   pins_rev_a
