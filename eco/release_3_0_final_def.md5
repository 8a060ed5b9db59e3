# md5sum of build/flow/7_final.def of release 3.0, as run 30 built it from a clean checkout of 66dba06
80e09f907a4f0ca811616811f1660d68  7_final.def
