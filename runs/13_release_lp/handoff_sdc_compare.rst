.. Copied from the release run's make check-handoff-lp at 66675a5 (build/fae_lp/reports/handoff_sdc/compare.rst), written by scripts/compare_handoff_sdc.py.

======= ====== ============ ============ ===== ============= ============= ===== ========= ========== ======
Mode    Corner Sign-off WNS Hand-off WNS Diff  Sign-off hold Hand-off hold Diff  Endpoints Worst diff Result
======= ====== ============ ============ ===== ============= ============= ===== ========= ========== ======
func    SS     +2.82        +2.82        -0.00 +12.78        +12.78        -0.00 81090     -0.04      pass  
func    TT     +108.51      +108.51      +0.00 +9.30         +9.30         -0.00 81090     +0.28      pass  
func    FF     +166.03      +166.72      +0.69 +3.30         +3.30         +0.00 81090     +0.73      pass  
shift   SS     +1645.89     +1645.89     -0.00 +12.78        +12.78        -0.00 81077     +0.04      pass  
shift   TT     +1752.92     +1752.92     -0.00 +9.30         +9.30         -0.00 81077     +0.28      pass  
shift   FF     +1807.24     +1807.24     -0.00 +3.30         +3.30         +0.00 81077     +0.73      pass  
capture SS     +2.82        +2.82        -0.00 +12.78        +12.78        -0.00 81074     -0.04      pass  
capture TT     +108.51      +108.51      +0.00 +9.30         +9.30         -0.00 81074     +0.28      pass  
capture FF     +166.03      +166.72      +0.69 +3.30         +3.30         +0.00 81074     +0.73      pass  
mbist   SS     +2.82        +2.82        -0.00 +12.78        +12.78        -0.00 81090     -0.04      pass  
mbist   TT     +108.51      +108.51      +0.00 +9.30         +9.30         -0.00 81090     +0.28      pass  
mbist   FF     +166.03      +166.72      +0.69 +3.30         +3.30         +0.00 81090     +0.73      pass  
======= ====== ============ ============ ===== ============= ============= ===== ========= ========== ======

Slacks in ps. Diff is hand-off minus sign-off.
