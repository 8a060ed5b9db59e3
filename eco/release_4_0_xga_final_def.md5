# md5sum of build/xga/flow/7_final.def of release 4.0, as runs 32 (2ba6095) and 33 (7830147) built it
4a0da6fd78dbf3fa2a0b410fbda44e89  7_final.def
