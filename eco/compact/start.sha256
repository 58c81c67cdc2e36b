# ---------------------------------------------------------------------------
# start.sha256  Release 1.5's layout of the low-power revision, the start of
# the compact derivative's frozen check
# ---------------------------------------------------------------------------

# grade  file       SHA-256
1g0      final.def  7920e9c89e81e56c15c6866e1c07663435ff8fe42ea24d5e4ae973275e1c2ed4
1g0      final.gds  3efab4a1f7578a97682f23a18ec3bab484c902c1dbfdcfcd54b3cf0c7dc17f1e
1g2      final.def  ed435a1864a4d4422534fe88b7a8cd759d013bb6eca9eb42e00bdb5cd0f3d503
1g2      final.gds  d1c228d63046182a45ca8e8ed4706cca96d9fad59084ce8ae4d64bb61ebfda93
