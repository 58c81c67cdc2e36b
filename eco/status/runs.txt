+test=frame +case=cell +seed=11
+test=frame +case=noise +seed=12
+test=frame +case=extreme +seed=13
+test=frame +case=point +seed=14
+test=workload +case=cell +seed=1
+test=faults +seed=2
+test=reset_core +seed=3
+test=reset_apb +seed=4
+test=reset_sweep +seed=5
+test=reset_sweep +seed=6
+test=reset_random +seed=7 +rounds=2
+test=status +seed=9
