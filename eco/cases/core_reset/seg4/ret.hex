10
00000000
ffff51bd
00000000
00010000
00000000
00000001
fffa5b92
0001a6ff
fffa5c09
fffc02dc
fffda866
ffff51bd
0000f6d9
00029ed6
00044667
0005ebc6
