c7f37e20fd98d2667a9b604c19152f5cc9ae6fe782deac450e77fc0a94c01354  build/flow/final.def
