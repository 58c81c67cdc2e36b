# ---------------------------------------------------------------------------
# start.sha256  Release 1.7's layout of the low-power revision, the start of
# the compact derivative's frozen check
# ---------------------------------------------------------------------------

# grade  file       SHA-256
1g0      final.def  3d14f1d26dca594fc3f89c9b5992cb9464f145795fc931c65fc9ef05cd43aaa3
1g0      final.gds  3dceb36b0b6b06b99e6922658084798e637ecaec3b72eceec829f12682673ae3
1g2      final.def  ba143040d1e9f361228810eb17bd5c40947618a1ae11237f540c5132995d1edf
1g2      final.gds  88c7b3dc8862dfc76f6dc08aa3ef92425dea0b3b67ac35c6fb887d5d8c65e908
