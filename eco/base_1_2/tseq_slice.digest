# signed-off base of release 1.2, commit 1bfa993, release build of run 023, written by flow/base_digest.tcl (make base-digest)
level tseq_slice
gds_sha256 14395d4250e19a0988877e789c46bd939c0ed0f75d942146f008088916c1de7a
instances 76514
instance_sha256 af32ff0ee6d7504ead4faf8d7dae7503e6e5ec3e692cf27eb5551915b92fd69f
