# Release 1.1 (1648425): the layouts that signoff-7 signed off, written by
# make release-1.1-hashes in that build; make release-1.1-check compares a
# rebuild with them
504c3f957b1c19ef33d5d2d47391da77979fed24eafbbe793837d7e42e90c0b1  build/traversal_slice/synth/netlist.v
3d6089fd5a70cdae2767ec09d10d5633f66bba4e09b5d41a1c773b8c2c83b5ab  build/traversal_slice/layout/final.def
9c155cc9f6a846c18d9351323831063d2b8452364bb53d708db3f40fb5b25842  build/traversal_slice/layout/final.gds
94fd3d18de8b59df1c195d7b7c5022b19926ea79f09792f519060192c78f83d6  build/node_addresser/synth/netlist.v
e35bcc12db3a974576aa05018baf204964864c8a49808bb338c44adb48d6570c  build/node_addresser/layout/final.def
a922af8acdb257831eea03d73f9b6fa7b1e223bbb1056caf4e866ae17bcebbae  build/node_addresser/layout/final.gds
