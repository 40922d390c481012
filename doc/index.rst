Hendaye-TCD
===========

Hendaye-TCD is the compressed triangle-cluster decoder of a GPU ray-tracing
core, built in ASAP7 at 1.1 GHz with one decode lane and seven SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   format
   interface
   units
   design_review
   integration
   release
