Tarazed-EOC
===========

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It sorts the hits of 64 double columns by
arrival time and sends them to the serializer block as 64-bit frames at up
to 115 Mhit/s.

Start with the specification for the design as a whole. The interface
document holds what you need to verify the ports and registers, and the
integration notes what you need to place the block on a chip. The layout
parasitics tell how the layout stages time their wires.

.. toctree::
   :maxdepth: 2

   specification
   interface
   models
   design_review
   integration
   parasitics
