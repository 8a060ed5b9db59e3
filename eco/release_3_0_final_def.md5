# md5sum of build/flow/7_final.def of release 3.0, as runs 30 (66dba06) and 31 (e256f3e) built it
80e09f907a4f0ca811616811f1660d68  7_final.def
