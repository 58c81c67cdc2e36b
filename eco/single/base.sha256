# ---------------------------------------------------------------------------
# base.sha256  Release 1.2's layout, the base of the single-frame change
# ---------------------------------------------------------------------------

# grade  file       SHA-256
1g0      final.def  778c69b87267b1c74204e7570fa83a3e0e668764544a573a083e45ff9fa8331b
1g0      final.gds  aae3157a5e59f9f362d76b311ccc8aadb7a48d333c76231b1bc3e7247ec6080f
1g2      final.def  948a307a8929763dd57f7c337799199f9e7772bd3ded64d1c8e0942dcfd9fea2
1g2      final.gds  6e9840bccab923fb681bbd694043944a2ea4b6d6671eb04ce8c7aefb12d5ecd8
