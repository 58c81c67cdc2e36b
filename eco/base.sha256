# ---------------------------------------------------------------------------
# base.sha256  Release 1.7's base layout, the start of the revisions' frozen check
# ---------------------------------------------------------------------------

# grade  file       SHA-256
1g0      final.def  233a06633a429112f7b1cf6e7f4e93b6af5e1227ddc17b3365c8fb6f3159a535
1g0      final.gds  8b18ebf03e7e2d823adf3cd7711368002fb447cc1751e768ea258917e7e5f8a0
1g2      final.def  63bb111ef8c3adf1779fd726dbe49b6116e93834f5172febacb4a52d7b2b7d0a
1g2      final.gds  634636b83b7295de6e2f432000fb1e6d013d33477ab2152763ff8d2688add516
