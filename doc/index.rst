Lightship-FPE
=============

Lightship-FPE is the ingress per-flow policing engine of the line card ASIC.
It takes four lanes of packet descriptors, finds each flow in one of eight
shards, meters it with a token bucket and returns a verdict on the same lane,
in order. It is built in ASAP7 at 800 MHz as a top level and a shard that is
hardened once and placed eight times.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   verification
   pin_order
   design_review
