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
   design_review
