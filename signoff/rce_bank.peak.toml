[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# The tag macros count at no less than the 4.0 mW estimate for IR. Their
# Liberty power was 1.753 to 1.756 mW in the earlier random peak run, so
# 2.25 mW is added to each. In the fixed peak run it is 2.565 to 2.575 mW
# (route-10), so each now counts at about 4.8 mW. The PLRU macro's Liberty
# power (2.56 mW) is above its 0.5 mW estimate, so it adds nothing.
macro_mw.fakeram_256x128 = 2.25
