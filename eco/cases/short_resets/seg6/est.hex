1
05b919041390026a6400c4f4ff1dd0fd75bdfbd044fa27c0
