88613cdd3edf53ea2b27af1c3d2632d1c47f9248634b95d652b2cbe0294a14b4  6_final.v
ff5af865cc22178c2f2fdaa7423ff4efb3626e8236e7720561a722d3ba5f01bf  6_final.def
