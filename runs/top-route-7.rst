Top: a longest wire for electrical repair
=========================================

We gave electrical repair at placement, after the tree and on global and
extracted routes a longest wire of 600 um, about twice a buffer's best
spacing on Metal4 with the kit's cut resistance, on the RTL of commit
``8d7e3b0`` and the floorplan with port rows.

=================================== ================ ================
Figure (flow, slow wires)           without          600 um
=================================== ================ ================
Setup at placement                  -0.93 ns         -0.86 ns
Setup after the tree                -2.37 ns         -3.29 ns
Setup, final                        -0.03 ns         -1.54 ns (TNS -659 ns)
Run time, to the final stage        1.0 min          5.6 min
=================================== ================ ================

The new ``max_length`` buffers were planned over the macro column and the
slices, where no row lies, and legalisation moved them hundreds of microns.
A ``sg13g2_buf_2`` then drove 0.31 pF from the band into way 3. The limit
was taken out. The way channels, which every bus between the outer ways and
the band crosses, and the band hold the repeaters that repair places on
its own (``make repeater-image``).
