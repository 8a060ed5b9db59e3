# md5sum of build/flow/1_synth.v of release 3.0, as a rebuild of e256f3e gave it (8 synthesis threads)
0eddef8e9f81415f1c8c7dfa04695586  1_synth.v
