1
05b8fa0413bd026a8000c4e7ff1dc6fd75f2fbd065fa2779
