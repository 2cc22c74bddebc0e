Manor-TP
========

.. toctree::
   :maxdepth: 2

   specification
   microarchitecture
   interface
   integration
   constraints
   verification
   merge_model
   design_review
