WQE cache
=========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   margins
   pins_rev_a
   pins_rev_b
