# Standalone constraints that lost the sample input's budget
/smp_valid smp_frame smp_data/d
