set case_expects {"missing"}

dict set inputs slice_placed build/targets/cases/missing.odb
