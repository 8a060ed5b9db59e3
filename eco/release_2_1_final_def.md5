# md5sum of build/flow/7_final.def of release 2.1 (commit 84bdbb5), as runs 21 and 22 built it
86e6ae896ebf0882ae989386a09acd13  7_final.def
