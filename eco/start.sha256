# digests of the routed DEF of release 1.1 (commit 90fd680), as its sign-off report recorded them
f5b565c9fba8cf10093527e5b0f7149cdd7fd173d899850f1dbdc5d55db95ecb  build/layout/base/8_final.def
c34c7f120c4522940ef44a759366369f66c8a558cf17adb3b185ceaa6de28d01  build/layout/reduced/8_final.def
