# ---------------------------------------------------------------------------
# base.sha256  Release 1.7's base layout, the start of the revisions' frozen check
# ---------------------------------------------------------------------------

# grade  file       SHA-256
1g0      final.def  233a06633a429112f7b1cf6e7f4e93b6af5e1227ddc17b3365c8fb6f3159a535
1g0      final.gds  8b18ebf03e7e2d823adf3cd7711368002fb447cc1751e768ea258917e7e5f8a0
1g2      final.def  f9ff69a5bc4f227360a919151325d276f6dc2a7926a9751cd5d31783908f2386
1g2      final.gds  45bdd6d9b95bf44cf156832d0b25279a15264ed88006c2a42b8c9229bd490675
