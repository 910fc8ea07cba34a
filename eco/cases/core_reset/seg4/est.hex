1
05ebc6044667029ed600f6d9ff51bdfda866fc02dcfa5c09
