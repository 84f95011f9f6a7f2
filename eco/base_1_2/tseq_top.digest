# signed-off base of release 1.2, commit 1bfa993, release build of run 023, written by flow/base_digest.tcl (make base-digest)
level tseq_top
gds_sha256 ede633189d3945ca48f2b83b4581b50dfcb45c8bf3223e7d04bc77adb17883fc
instances 433663
instance_sha256 4850f145f65e939f14c363b0337dca03ddc36f3055322fe61f0581c183ff9b56
